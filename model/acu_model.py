from dataclasses import dataclass
from typing import NamedTuple

COLUMNS = 1920
LIT_BEATS = COLUMNS // 4
DMA_BEATS = COLUMNS // 8
BLOCKS = COLUMNS // 8
VECTOR_BEATS = BLOCKS // 8
MAX_HEIGHT = 1200
PIXEL_MAX = 4095

MOTION_BIT = 12
SATURATED_BIT = 13
REPAIRED_BIT = 14
CLIPPED_BIT = 15

LIT_ERROR_BIT = 56
DMA_ERROR_BIT = 57
DROPPED_BIT = 58
LIT_GAP_BIT = 59
DMA_GAP_BIT = 60
RESET_BIT = 61

MASK_ALL = (1 << 64) - 1
MASK_STATUS_FIELDS = 0xFFFF << 48


class IncompleteStream(Exception):
    pass


@dataclass(frozen=True)
class Operands:
    height: int
    ratio: int
    tag: int
    noise_low: int
    noise_high: int
    sat_level: int


class Cancelled(NamedTuple):
    pixel: int
    motion: bool
    saturated: bool
    clipped: bool


@dataclass(frozen=True)
class Status:
    lit_error: bool = False
    dma_error: bool = False
    dropped: bool = False
    lit_gap: bool = False
    dma_gap: bool = False

    @property
    def faulty(self):
        return self.lit_error or self.dma_error

    def bits(self):
        return (self.lit_error << LIT_ERROR_BIT | self.dma_error << DMA_ERROR_BIT
                | self.dropped << DROPPED_BIT | self.lit_gap << LIT_GAP_BIT
                | self.dma_gap << DMA_GAP_BIT)


@dataclass(frozen=True)
class Started:
    tag: int
    height: int
    lit_index: int
    dma_index: int
    result_index: int
    status: Status
    defined: bool = True


# pixel arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_vector(dx, dy):
    return clamp(dx, -16, 15), clamp(dy, -8, 11)


def fractions(dx, dy):
    return dx % 4, dy % 4


def tap_rows(y, dy, height):
    top = y + (dy >> 2)
    return clamp(top, 0, height - 1), clamp(top + 1, 0, height - 1)


def tap_columns(x, dx):
    left = x + (dx >> 2)
    return clamp(left, 0, COLUMNS - 1), clamp(left + 1, 0, COLUMNS - 1)


def taps(unlit, height, y, x, dx, dy):
    r0, r1 = tap_rows(y, dy, height)
    c0, c1 = tap_columns(x, dx)
    return unlit[r0][c0], unlit[r0][c1], unlit[r1][c0], unlit[r1][c1]


def interpolate(u00, u10, u01, u11, fx, fy):
    weighted = ((4 - fx) * (4 - fy) * u00 + fx * (4 - fy) * u10
                + (4 - fx) * fy * u01 + fx * fy * u11)
    return (weighted + 8) >> 4


def scale(value, ratio):
    return (value * ratio + 2048) >> 12


def residual(lit, scaled, scaled_min, noise_low):
    r = lit - scaled
    if r < -noise_low:
        return lit - scaled_min, True
    return r, False


def track(offset, r, motion, noise_low, noise_high):
    if not motion and -noise_low <= r <= noise_high:
        return offset + (((r << 4) - offset + 8) >> 4)
    return offset


def remove_offset(r, offset):
    value = r - ((offset + 8) >> 4)
    return clamp(value, 0, PIXEL_MAX), not 0 <= value <= PIXEL_MAX


def is_saturated(lit, sat_level):
    return lit >= sat_level


def repair_mean(total, count):
    return (2 * total + count) // (2 * count)


def lane_of(x, lanes):
    return (x % 8) % lanes


def result_word(pixel, motion, saturated, repaired, clipped):
    return (pixel | motion << MOTION_BIT | saturated << SATURATED_BIT
            | repaired << REPAIRED_BIT | clipped << CLIPPED_BIT)


# subframe

def cancel_subframe(ops, lit, unlit, vectors, lanes=4):
    trackers = [0] * lanes
    cancelled = []
    for y in range(ops.height):
        block_row = [clamp_vector(dx, dy) for dx, dy in vectors[y // 8]]
        row = []
        for x in range(COLUMNS):
            dx, dy = block_row[x // 8]
            fx, fy = fractions(dx, dy)
            u00, u10, u01, u11 = taps(unlit, ops.height, y, x, dx, dy)
            scaled = scale(interpolate(u00, u10, u01, u11, fx, fy), ops.ratio)
            scaled_min = scale(min(u00, u10, u01, u11), ops.ratio)
            value = lit[y][x]
            r, motion = residual(value, scaled, scaled_min, ops.noise_low)
            lane = lane_of(x, lanes)
            pixel, clipped = remove_offset(r, trackers[lane])
            trackers[lane] = track(trackers[lane], r, motion, ops.noise_low, ops.noise_high)
            row.append(Cancelled(pixel, motion, is_saturated(value, ops.sat_level), clipped))
        cancelled.append(row)
    return cancelled


def repair_subframe(cancelled):
    height = len(cancelled)
    words = []
    for y in range(height):
        row = []
        for x in range(COLUMNS):
            pixel, motion, saturated, clipped = cancelled[y][x]
            repaired = False
            if saturated:
                total = 0
                count = 0
                for ny in range(max(y - 1, 0), min(y + 2, height)):
                    for nx in range(max(x - 1, 0), min(x + 2, COLUMNS)):
                        neighbour = cancelled[ny][nx]
                        if (ny, nx) != (y, x) and not neighbour.saturated:
                            total += neighbour.pixel
                            count += 1
                if count:
                    pixel = repair_mean(total, count)
                    repaired = True
            row.append(result_word(pixel, motion, saturated, repaired, clipped))
        words.append(row)
    return words


def subframe_words(ops, lit, unlit, vectors, lanes=4):
    return repair_subframe(cancel_subframe(ops, lit, unlit, vectors, lanes))


def flag_counts(words):
    counts = [0, 0, 0, 0]
    for row in words:
        for word in row:
            for i, bit in enumerate((MOTION_BIT, SATURATED_BIT, REPAIRED_BIT, CLIPPED_BIT)):
                counts[i] += (word >> bit) & 1
    return counts


def status_beats(ops, counts, status):
    motion, saturated, repaired, clipped = counts
    first = motion | saturated << 24 | ops.tag << 48 | status.bits()
    second = repaired | clipped << 24 | ops.height << 48
    return [(1, 0, first), (1, 1, second)]


def reset_status_beats():
    return [(1, 0, 1 << RESET_BIT), (1, 1, 0)]


def result_row_beats(words):
    beats = []
    for j in range(LIT_BEATS):
        data = 0
        for k in range(4):
            data |= words[4 * j + k] << (16 * k)
        beats.append((0, int(j == LIT_BEATS - 1), data))
    return beats


def subframe_results(ops, lit, unlit, vectors, lanes, status, defined=True):
    # unwritten row-buffer and vector words hold what earlier subframes left there
    if not defined:
        rows = [(0, int(j == LIT_BEATS - 1), 0, 0)
                for _ in range(ops.height) for j in range(LIT_BEATS)]
        beats = status_beats(ops, [0, 0, 0, 0], status)
        return rows + [(tuser, tlast, data, MASK_STATUS_FIELDS) for tuser, tlast, data in beats]
    words = subframe_words(ops, lit, unlit, vectors, lanes)
    beats = [beat for row in words for beat in result_row_beats(row)]
    beats += status_beats(ops, flag_counts(words), status)
    return [(tuser, tlast, data, MASK_ALL) for tuser, tlast, data in beats]


# lit stream

def parse_config(packet):
    if len(packet) != 2 or packet[0][1] or not packet[1][0] or not packet[1][1]:
        return None
    first = packet[0][2]
    second = packet[1][2]
    height = first & 0x7FF
    if not 1 <= height <= MAX_HEIGHT:
        return None
    return Operands(
        height=height,
        ratio=(first >> 16) & 0xFFFF,
        tag=(first >> 32) & 0xFF,
        noise_low=second & 0xFFF,
        noise_high=(second >> 12) & 0xFFF,
        sat_level=(second >> 24) & 0xFFF,
    )


class LitSide:
    def __init__(self, beats):
        self.beats = beats
        self.position = 0
        self.gap = False

    def next_packet(self):
        beats = self.beats
        while self.position < len(beats):
            start = self.position
            self.position += 1
            if not beats[start][0]:
                self.gap = True
                continue

            # a pixel beat before tlast ends the packet and is discarded with it
            packet = [beats[start]]
            while not packet[-1][1] and self.position < len(beats):
                packet.append(beats[self.position])
                self.position += 1
                if not packet[-1][0]:
                    break
            ops = parse_config(packet)
            if ops is not None:
                return ops, start
            self.gap = True
        return None

    def skip_subframe(self):
        while self.position < len(self.beats) and not self.beats[self.position][0]:
            self.position += 1

    def discard_row_tail(self):
        start = self.position
        while self.position < len(self.beats) and not self.beats[self.position][0]:
            self.position += 1
            if self.beats[self.position - 1][1]:
                break
        return self.position > start

    def read_rows(self, height):
        rows = [[0] * COLUMNS for _ in range(height)]
        fault = False
        for y in range(height):
            row = rows[y]
            j = 0
            while True:
                if self.position >= len(self.beats):
                    raise IncompleteStream("lit stream ends inside a subframe")
                tuser, tlast, data = self.beats[self.position]

                # a packet inside the rows leaves the rest of the subframe at 0
                if tuser:
                    return rows, True

                self.position += 1
                for k in range(4):
                    row[4 * j + k] = (data >> (12 * k)) & 0xFFF
                j += 1
                if tlast:
                    fault |= j < LIT_BEATS
                    break
                if j == LIT_BEATS:
                    # the subframe ends at beat 479 of its last row, so a longer last row is a gap
                    if y == height - 1:
                        self.gap |= self.discard_row_tail()
                    else:
                        fault = True
                        self.discard_row_tail()
                    break
        return rows, fault


# dma stream

def decode_vector(slot):
    dx = slot & 0xFF
    dy = (slot >> 8) & 0xFF
    return dx - 256 * (dx >> 7), dy - 256 * (dy >> 7)


class DmaSide:
    def __init__(self, beats):
        self.beats = beats
        self.position = 0
        self.gap = False

    def next_header(self):
        beats = self.beats
        while self.position < len(beats):
            tuser, tlast, data = beats[self.position]
            self.position += 1
            if tuser & 2:
                return data & 0xFF, self.position - 1
            self.gap = True
        return None

    def skip_subframe(self):
        while self.position < len(self.beats) and not self.beats[self.position][0] & 2:
            self.position += 1

    def read_packet(self, length, kind, last_row=False):
        words = []
        fault = False
        while True:
            if self.position >= len(self.beats):
                raise IncompleteStream("DMA stream ends inside a subframe")
            tuser, tlast, data = self.beats[self.position]
            if tuser & 2:
                return words, True, True
            self.position += 1
            fault |= (tuser & 1) != kind
            words.append(data)
            if tlast:
                return words, False, fault or len(words) < length
            if len(words) == length:
                # the subframe ends at beat 239 of its last row, so a longer last row is a gap
                if last_row:
                    self.gap |= self.skip_packet_tail()
                    return words, False, fault
                self.skip_packet_tail()
                return words, False, True

    def skip_packet_tail(self):
        start = self.position
        while self.position < len(self.beats) and not self.beats[self.position][0] & 2:
            self.position += 1
            if self.beats[self.position - 1][1]:
                break
        return self.position > start

    def read_subframe(self, height):
        unlit = [[0] * COLUMNS for _ in range(height)]
        vectors = [[(0, 0)] * BLOCKS for _ in range((height + 7) // 8)]
        fault = False
        written = True
        for u in range(height):
            if u % 8 == 0:
                words, header_seen, packet_fault = self.read_packet(VECTOR_BEATS, 1)
                fault |= packet_fault
                written &= len(words) == VECTOR_BEATS
                for j, data in enumerate(words):
                    for k in range(8):
                        vectors[u // 8][8 * j + k] = decode_vector(data >> (16 * k))
                if header_seen:
                    return unlit, vectors, True, False
            words, header_seen, packet_fault = self.read_packet(DMA_BEATS, 0, u == height - 1)
            fault |= packet_fault
            written &= len(words) == DMA_BEATS
            for j, data in enumerate(words):
                for k in range(8):
                    unlit[u][8 * j + k] = (data >> (16 * k)) & 0xFFF
            if header_seen:
                return unlit, vectors, True, False
        return unlit, vectors, fault, written


# stream level

def expected_results(lit_beats, dma_beats, lanes=4):
    lit_side = LitSide(lit_beats)
    dma_side = DmaSide(dma_beats)

    # every run begins with a reset
    results = [(tuser, tlast, data, MASK_ALL) for tuser, tlast, data in reset_status_beats()]
    started = []
    dropped = False
    packet = lit_side.next_packet()
    header = dma_side.next_header()
    while packet is not None and header is not None:
        ops, lit_index = packet
        dma_tag, dma_index = header

        # pairing by tag distance modulo 256
        distance = (ops.tag - dma_tag) % 256
        if distance:
            dropped = True
            if distance < 128:
                dma_side.skip_subframe()
                header = dma_side.next_header()
            else:
                lit_side.skip_subframe()
                packet = lit_side.next_packet()
            continue

        # gaps so far belong to this subframe, later ones to the next
        lit_gap, dma_gap = lit_side.gap, dma_side.gap
        lit_side.gap = False
        dma_side.gap = False
        lit, lit_fault = lit_side.read_rows(ops.height)
        unlit, vectors, dma_fault, written = dma_side.read_subframe(ops.height)
        status = Status(lit_fault, dma_fault, dropped, lit_gap, dma_gap)
        started.append(Started(ops.tag, ops.height, lit_index, dma_index, len(results), status, written))
        results += subframe_results(ops, lit, unlit, vectors, lanes, status, written)
        dropped = False
        packet = lit_side.next_packet()
        header = dma_side.next_header()
    return results, started


def mismatches(actual, expected):
    found = []
    for index, (beat, want) in enumerate(zip(actual, expected)):
        tuser, tlast, data = beat[:3]
        want_tuser, want_tlast, want_data, mask = want
        if tuser != want_tuser or tlast != want_tlast or (data ^ want_data) & mask:
            found.append(index)
    if len(actual) != len(expected):
        found.append(min(len(actual), len(expected)))
    return found


# encoders

def config_beats(ops, junk=None):
    first = ops.height | ops.ratio << 16 | ops.tag << 32
    second = ops.noise_low | ops.noise_high << 12 | ops.sat_level << 24
    if junk is not None:
        first |= junk.getrandbits(5) << 11 | junk.getrandbits(8) << 40
        second |= junk.getrandbits(12) << 36
    return [(1, 0, first), (1, 1, second)]


def lit_row_beats(row):
    beats = []
    for j in range(LIT_BEATS):
        data = 0
        for k in range(4):
            data |= row[4 * j + k] << (12 * k)
        beats.append((0, int(j == LIT_BEATS - 1), data))
    return beats


def header_beat(tag, junk=None):
    data = tag
    if junk is not None:
        data |= junk.getrandbits(120) << 8
    return (2, 1, data)


def vector_beats(block_row):
    beats = []
    for j in range(VECTOR_BEATS):
        data = 0
        for k in range(8):
            dx, dy = block_row[8 * j + k]
            data |= ((dy & 0xFF) << 8 | (dx & 0xFF)) << (16 * k)
        beats.append((1, int(j == VECTOR_BEATS - 1), data))
    return beats


def unlit_row_beats(row, junk=None):
    beats = []
    for j in range(DMA_BEATS):
        data = 0
        for k in range(8):
            container = row[8 * j + k]
            if junk is not None:
                container |= junk.getrandbits(4) << 12
            data |= container << (16 * k)
        beats.append((0, int(j == DMA_BEATS - 1), data))
    return beats


def encode_lit(ops, lit, junk=None):
    beats = config_beats(ops, junk)
    for row in lit[:ops.height]:
        beats += lit_row_beats(row)
    return beats


def encode_dma(ops, unlit, vectors, junk=None):
    beats = [header_beat(ops.tag, junk)]
    for u in range(ops.height):
        if u % 8 == 0:
            beats += vector_beats(vectors[u // 8])
        beats += unlit_row_beats(unlit[u], junk)
    return beats


def encode_subframe(ops, lit, unlit, vectors, junk=None):
    return encode_lit(ops, lit, junk), encode_dma(ops, unlit, vectors, junk)


# positions inside one encoded subframe

def lit_row_start(row):
    return 2 + row * LIT_BEATS


def dma_group_start(block_row):
    return 1 + block_row * (8 * DMA_BEATS + VECTOR_BEATS)


def dma_row_start(row):
    return 1 + row * DMA_BEATS + (row // 8 + 1) * VECTOR_BEATS


# faulty streams

def row_end(beats, start):
    end = start
    while not beats[end][1]:
        end += 1
    return end


def end_row_early(beats, start, kept):
    end = row_end(beats, start)
    last = start + kept - 1
    tuser, _, data = beats[last]
    return beats[:last] + [(tuser, 1, data)] + beats[end + 1:]


def end_row_late(beats, start, extra, rng, width):
    end = row_end(beats, start)
    tuser, _, data = beats[end]
    tail = [(tuser, int(i == extra - 1), rng.getrandbits(width)) for i in range(extra)]
    return beats[:end] + [(tuser, 0, data)] + tail + beats[end + 1:]


def cut_before(beats, index):
    return beats[:index]


def without_header(dma_beats):
    return dma_beats[1:]


def with_header_marks(dma_beats, tuser, tlast):
    return [(tuser, tlast, dma_beats[0][2])] + dma_beats[1:]


def malformed_config(ops, kind):
    first, second = config_beats(ops)
    if kind == "short":
        return [(1, 1, first[2])]
    if kind == "long":
        return [first, (1, 0, second[2]), (1, 1, 0)]
    if kind == "early_tlast":
        return [(1, 1, first[2]), second]
    if kind == "height":
        return [(1, 0, first[2] & ~0x7FF | (MAX_HEIGHT + 1)), second]
    if kind == "zero_height":
        return [(1, 0, first[2] & ~0x7FF), second]
    if kind == "pixel_inside":
        return [first, (0, 0, second[2])]
    if kind == "pixel_at_tlast":
        return [first, (0, 1, second[2])]
    raise ValueError(kind)


def stray_pixel_beats(count, rng, width=48):
    return [(0, int(i == count - 1), rng.getrandbits(width)) for i in range(count)]
