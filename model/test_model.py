import math
import random
from fractions import Fraction

import pytest

import acu_model as m
import gen_cases

HALF = Fraction(1, 2)
NEIGHBOURS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]
LANE_COLUMNS = {
    3: [{0, 3, 6}, {1, 4, 7}, {2, 5}],
    4: [{0, 4}, {1, 5}, {2, 6}, {3, 7}],
}
STATUS_FLAGS = ["lit_error", "dma_error", "dropped", "lit_gap", "dma_gap", "reset"]
EVERY_BIT = (1 << 64) - 1
RESET_PACKET = [(1, 0, 1 << 61, EVERY_BIT), (1, 1, 0, EVERY_BIT)]


def round_half_up(value):
    return math.floor(value + HALF)


# direct definitions

def sample(image, height, y, x):
    return image[min(max(y, 0), height - 1)][min(max(x, 0), m.COLUMNS - 1)]


def direct_taps(image, height, y, x, dx, dy):
    dx = min(max(dx, -16), 15)
    dy = min(max(dy, -8), 11)
    row = Fraction(4 * y + dy, 4)
    column = Fraction(4 * x + dx, 4)
    top = math.floor(row)
    left = math.floor(column)
    wy = row - top
    wx = column - left
    corners = [sample(image, height, top, left), sample(image, height, top, left + 1),
               sample(image, height, top + 1, left), sample(image, height, top + 1, left + 1)]
    weights = [(1 - wx) * (1 - wy), wx * (1 - wy), (1 - wx) * wy, wx * wy]
    value = sum(w * c for w, c in zip(weights, corners))
    return corners, round_half_up(value)


def direct_scale(value, ratio):
    return round_half_up(Fraction(value * ratio, 4096))


def direct_words(ops, lit, unlit, vectors, lanes):
    lane_of_position = {p: i for i, columns in enumerate(LANE_COLUMNS[lanes]) for p in columns}
    offsets = [Fraction(0)] * lanes
    pixels = []
    flags = []
    for y in range(ops.height):
        pixel_row = []
        flag_row = []
        for x in range(m.COLUMNS):
            dx, dy = vectors[y // 8][x // 8]
            corners, interpolated = direct_taps(unlit, ops.height, y, x, dx, dy)
            value = lit[y][x]
            r = value - direct_scale(interpolated, ops.ratio)
            motion = r < -ops.noise_low
            if motion:
                r = value - direct_scale(min(corners), ops.ratio)
            lane = lane_of_position[x % 8]
            cancelled = r - round_half_up(offsets[lane])
            if not motion and -ops.noise_low <= r <= ops.noise_high:
                offsets[lane] += Fraction(round_half_up(r - offsets[lane]), 16)
            pixel_row.append(min(max(cancelled, 0), 4095))
            flag_row.append((motion, value >= ops.sat_level, not 0 <= cancelled <= 4095))
        pixels.append(pixel_row)
        flags.append(flag_row)

    words = []
    for y in range(ops.height):
        row = []
        for x in range(m.COLUMNS):
            motion, saturated, clipped = flags[y][x]
            pixel = pixels[y][x]
            repaired = False
            if saturated:
                values = [pixels[y + i][x + j] for i, j in NEIGHBOURS
                          if 0 <= y + i < ops.height and 0 <= x + j < m.COLUMNS
                          and not flags[y + i][x + j][1]]
                if values:
                    pixel = round_half_up(Fraction(sum(values), len(values)))
                    repaired = True
            row.append(pixel | motion << 12 | saturated << 13 | repaired << 14 | clipped << 15)
        words.append(row)
    return words


# small subframes

def random_subframe(rng, height, tag, vectors=None):
    ops = m.Operands(height=height, ratio=rng.choice([0x0C00, 0x1000, 0x2A00, 0xFF00]), tag=tag,
                     noise_low=rng.randint(40, 200), noise_high=rng.randint(40, 200),
                     sat_level=rng.randint(3300, 4095))
    unlit = [[rng.randint(0, 4095) if rng.random() < 0.1 else rng.randint(0, 300)
              for _ in range(m.COLUMNS)] for _ in range(height)]
    if vectors is None:
        vectors = [[(rng.randint(-128, 127), rng.randint(-128, 127)) if rng.random() < 0.2
                    else (rng.randint(-16, 15), rng.randint(-8, 11)) for _ in range(m.BLOCKS)]
                   for _ in range((height + 7) // 8)]
    lit = [[rng.randint(0, 4095) if rng.random() < 0.3 else rng.randint(0, 600)
            for _ in range(m.COLUMNS)] for _ in range(height)]
    for x in (0, 1, 2, 957, 958, 959, 1917, 1918, 1919):
        for y in range(min(height, 3)):
            lit[y][x] = 4095
    return ops, lit, unlit, vectors


def encoded(rng, height, tag):
    ops, lit, unlit, vectors = random_subframe(rng, height, tag)
    return (ops, lit, unlit, vectors), m.encode_subframe(ops, lit, unlit, vectors, rng)


def status_fields(beats):
    first = beats[0][2]
    second = beats[1][2]
    fields = {
        "tag": (first >> 48) & 0xFF,
        "rows": (second >> 48) & 0x7FF,
        "counts": [first & 0xFFFFFF, (first >> 24) & 0xFFFFFF,
                   second & 0xFFFFFF, (second >> 24) & 0xFFFFFF],
    }
    for i, name in enumerate(STATUS_FLAGS):
        fields[name] = (first >> (56 + i)) & 1
    assert first >> 62 == 0 and second >> 59 == 0
    return fields


def flag_tuple(fields):
    return tuple(fields[name] for name in STATUS_FLAGS[:5])


def statuses(results):
    assert results[:2] == RESET_PACKET
    found = []
    index = 2
    while index < len(results):
        if results[index][0]:
            found.append(status_fields(results[index:index + 2]))
            assert not found[-1]["reset"]
            index += 2
        else:
            index += 1
    return found


def beat_words(beats):
    words = []
    for _, _, data, _ in beats:
        words += [(data >> (16 * k)) & 0xFFFF for k in range(4)]
    return [words[y * m.COLUMNS:(y + 1) * m.COLUMNS] for y in range(len(words) // m.COLUMNS)]


# pixel arithmetic

def test_vector_clamp_and_fractions():
    for dx in range(-128, 128):
        for dy in range(-128, 128):
            cx, cy = m.clamp_vector(dx, dy)
            assert cx == min(max(dx, -16), 15)
            assert cy == min(max(dy, -8), 11)
            fx, fy = m.fractions(cx, cy)
            assert cx == 4 * math.floor(Fraction(cx, 4)) + fx
            assert cy == 4 * math.floor(Fraction(cy, 4)) + fy


def test_vector_encoding_round_trip():
    for dx in range(-128, 128):
        for dy in (-128, -9, -8, -1, 0, 11, 12, 127):
            assert m.decode_vector((dy & 0xFF) << 8 | (dx & 0xFF)) == (dx, dy)


def test_taps_sample_the_clamped_position():
    rng = random.Random(11)
    for height in (1, 2, 3, 9, 17):
        image = [[rng.randint(0, 4095) for _ in range(m.COLUMNS)] for _ in range(height)]
        rows = sorted({0, 1, 2, height // 2, height - 2, height - 1} & set(range(height)))
        columns = [0, 1, 2, 3, 4, 7, 8, 960, 1911, 1912, 1915, 1916, 1917, 1918, 1919]
        for y in rows:
            for x in columns:
                for dx, dy in [(-16, -8), (15, 11), (-5, -5), (-1, -1), (3, 3), (-128, 127),
                               (127, -128), (0, 0), (rng.randint(-20, 20), rng.randint(-12, 14))]:
                    cx, cy = m.clamp_vector(dx, dy)
                    fx, fy = m.fractions(cx, cy)
                    taps = m.taps(image, height, y, x, cx, cy)
                    corners, interpolated = direct_taps(image, height, y, x, dx, dy)
                    assert list(taps) == corners
                    assert m.interpolate(*taps, fx, fy) == interpolated


def test_upward_vector_in_row_zero_replicates_row_zero():
    image = [[100] * m.COLUMNS, [2000] * m.COLUMNS, [3000] * m.COLUMNS]
    for y in (0, 1):
        r0, r1 = m.tap_rows(y, -5 if y == 0 else -8, 3)
        assert (r0, r1) == (0, 0)
    u = m.taps(image, 3, 0, 100, 0, -5)
    assert m.interpolate(*u, 0, 3) == 100


def test_interpolation_weights():
    rng = random.Random(12)
    for fx in range(4):
        for fy in range(4):
            weights = [Fraction((4 - fx) * (4 - fy), 16), Fraction(fx * (4 - fy), 16),
                       Fraction((4 - fx) * fy, 16), Fraction(fx * fy, 16)]
            for corner in range(4):
                taps = [0, 0, 0, 0]
                taps[corner] = 4095
                assert m.interpolate(*taps, fx, fy) == round_half_up(weights[corner] * 4095)
            for _ in range(300):
                taps = [rng.randint(0, 4095) for _ in range(4)]
                expected = round_half_up(sum(w * t for w, t in zip(weights, taps)))
                assert m.interpolate(*taps, fx, fy) == expected


def test_scale_rounds_half_up():
    rng = random.Random(13)
    pairs = [(u, r) for u in (0, 1, 2047, 2048, 4095) for r in (0, 1, 2048, 4095, 4096, 0xFFFF)]
    pairs += [(rng.randint(0, 4095), rng.randint(0, 0xFFFF)) for _ in range(20000)]
    for value, ratio in pairs:
        scaled = m.scale(value, ratio)
        assert scaled == direct_scale(value, ratio)
        assert scaled < 1 << 16
    assert m.scale(1, 2048) == 1
    assert m.scale(1, 2047) == 0


def test_repair_divide_exhaustive():
    for count in range(1, 9):
        for total in range(8 * 4095 + 1):
            assert m.repair_mean(total, count) == round_half_up(Fraction(total, count))


def test_tracker_direct_formula():
    rng = random.Random(14)
    for _ in range(40):
        low = rng.randint(0, 4095)
        high = rng.randint(0, 4095)
        offset = 0
        direct = Fraction(0)
        for _ in range(500):
            r = rng.randint(-4095, 4095) if rng.random() < 0.2 else rng.randint(-300, 300)
            motion = rng.random() < 0.1
            pixel, clipped = m.remove_offset(r, offset)
            cancelled = r - round_half_up(direct)
            assert pixel == min(max(cancelled, 0), 4095)
            assert clipped == (not 0 <= cancelled <= 4095)
            updated = m.track(offset, r, motion, low, high)
            if not motion and -low <= r <= high:
                assert -(1 << 17) <= (r << 4) - offset < 1 << 17
                direct += Fraction(round_half_up(r - direct), 16)
            offset = updated
            assert offset == direct * 16
            assert -(1 << 16) <= offset < 1 << 16


def test_tracker_settles_on_a_steady_residual():
    # ratio 0 and lit pixels of 1 give r = 1 at every pixel, with no motion and every pixel updating
    offset = 0
    seen = []
    for _ in range(12):
        seen.append(offset)
        offset = m.track(offset, 1, False, 0, 1)
    assert seen == [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 9, 9]

    rng = random.Random(35)
    ops = m.Operands(height=2, ratio=0, tag=0x35, noise_low=0, noise_high=1, sat_level=4095)
    lit = [[1] * m.COLUMNS for _ in range(2)]
    unlit = [[rng.randint(0, 4095) for _ in range(m.COLUMNS)] for _ in range(2)]
    vectors = [[(0, 0)] * m.BLOCKS]
    lit_beats, dma_beats = m.encode_subframe(ops, lit, unlit, vectors)
    for lanes, first_zero in ((4, 32), (3, 22)):
        results, _ = m.expected_results(lit_beats, dma_beats, lanes)
        words = beat_words(results[2:-2])
        assert words[0][:first_zero] == [0x0001] * first_zero
        assert words[0][first_zero] == 0x0000
        assert words[1] == [0x0000] * m.COLUMNS
        assert status_fields(results[-2:])["counts"] == [0, 0, 0, 0]


def test_lane_columns():
    for lanes, sets in LANE_COLUMNS.items():
        for x in range(m.COLUMNS):
            assert x % 8 in sets[m.lane_of(x, lanes)]


@pytest.mark.parametrize("lanes", [3, 4])
def test_stream_against_direct_definitions(lanes):
    rng = random.Random(20 + lanes)
    first = random_subframe(rng, 1, 1)
    second = random_subframe(rng, 3, 2)
    ops, lit, unlit, vectors = second
    for y in range(3):
        for x in range(600, 603):
            lit[y][x] = 4095
    lit_beats = []
    dma_beats = []
    for data in (first, second):
        encoded_lit, encoded_dma = m.encode_subframe(*data, rng)
        lit_beats += encoded_lit
        dma_beats += encoded_dma
    results, records = m.expected_results(lit_beats, dma_beats, lanes)

    # the second subframe starts with cleared trackers
    assert records[0].result_index == 2
    split = records[1].result_index
    assert beat_words(results[2:split - 2]) == direct_words(*first, lanes)
    words = beat_words(results[split:-2])
    assert words == direct_words(*second, lanes)
    assert status_fields(results[-2:])["counts"] == m.flag_counts(words)
    assert all(m.flag_counts(words))
    assert any(w >> 13 & 1 and not w >> 14 & 1 for row in words for w in row)


def test_lane_count_reaches_only_the_offsets():
    rng = random.Random(60)
    ops, lit, unlit, vectors = random_subframe(rng, 2, 3)
    three = m.subframe_words(ops, lit, unlit, vectors, 3)
    four = m.subframe_words(ops, lit, unlit, vectors, 4)
    assert three != four
    assert [[w & 0x7000 for w in row] for row in three] == [[w & 0x7000 for w in row] for row in four]


# streams

def test_clean_stream_layout():
    rng = random.Random(31)
    data, (lit, dma) = encoded(rng, 9, 0x5A)
    ops = data[0]
    assert len(lit) == 2 + 9 * m.LIT_BEATS
    assert len(dma) == 1 + 2 * m.VECTOR_BEATS + 9 * m.DMA_BEATS
    assert m.dma_row_start(8) == 1 + 2 * m.VECTOR_BEATS + 8 * m.DMA_BEATS
    assert m.dma_group_start(1) == m.dma_row_start(8) - m.VECTOR_BEATS
    results, started = m.expected_results(lit, dma)
    assert len(results) == 2 + 9 * m.LIT_BEATS + 2
    assert all(beat[3] == EVERY_BIT for beat in results)
    assert [i for i, beat in enumerate(results) if beat[0]] == [0, 1, len(results) - 2, len(results) - 1]
    assert [i for i, beat in enumerate(results) if beat[1]] == (
        [1] + [1 + (y + 1) * m.LIT_BEATS for y in range(9)] + [len(results) - 1])
    words = m.subframe_words(*data)
    assert beat_words(results[2:-2]) == words
    status = status_fields(results[-2:])
    assert status == {"tag": 0x5A, "lit_error": 0, "dma_error": 0, "dropped": 0, "lit_gap": 0,
                      "dma_gap": 0, "reset": 0, "rows": 9, "counts": m.flag_counts(words)}
    assert results[-1][2] >> 59 == 0 and results[-2][2] >> 56 == 0
    assert started[0].lit_index == 0 and started[0].dma_index == 0 and ops.height == 9
    assert started[0].result_index == 2


@pytest.mark.parametrize("lit_tags, dma_tags", [([], []), ([3], []), ([], [3]), ([3], [4])])
def test_reset_packet_comes_first(lit_tags, dma_tags):
    rng = random.Random(33)
    lit = [beat for tag in lit_tags for beat in encoded(rng, 1, tag)[1][0]]
    dma = [beat for tag in dma_tags for beat in encoded(rng, 1, tag)[1][1]]
    results, started = m.expected_results(lit, dma)
    assert results == RESET_PACKET and started == []
    fields = status_fields(results)
    assert fields["reset"] == 1 and fields["tag"] == fields["rows"] == 0
    assert fields["counts"] == [0, 0, 0, 0] and flag_tuple(fields) == (0, 0, 0, 0, 0)


def test_ignored_bits_are_ignored():
    rng = random.Random(32)
    ops, lit, unlit, vectors = random_subframe(rng, 2, 7)
    plain = m.encode_subframe(ops, lit, unlit, vectors)
    noisy = m.encode_subframe(ops, lit, unlit, vectors, random.Random(1))
    assert plain != noisy
    assert m.expected_results(*plain)[0] == m.expected_results(*noisy)[0]


@pytest.mark.parametrize("lit_tags, dma_tags, started, dropped", [
    ([5], [5], [5], [0]),
    ([0, 5], [255, 0, 5], [0, 5], [1, 0]),
    ([255, 0], [0], [0], [1]),
    ([137], [10, 137], [137], [1]),
    ([10, 138], [138], [138], [1]),
    ([10, 11], [138], [], []),
    ([3, 4, 9], [1, 2, 4, 9], [4, 9], [1, 0]),
])
def test_pairing_by_tag(lit_tags, dma_tags, started, dropped):
    rng = random.Random(40)
    lit = []
    dma = []
    for tag in lit_tags:
        lit += encoded(rng, 1, tag)[1][0]
    for tag in dma_tags:
        dma += encoded(rng, 1, tag)[1][1]
    results, records = m.expected_results(lit, dma)
    assert [r.tag for r in records] == started
    found = statuses(results)
    assert [s["tag"] for s in found] == started
    assert [flag_tuple(s) for s in found] == [(0, 0, d, 0, 0) for d in dropped]
    assert len(results) == 2 + len(started) * (m.LIT_BEATS + 2)
    assert all(beat[3] == EVERY_BIT for beat in results)


def test_pairing_discards_set_only_dropped():
    rng = random.Random(41)
    stale_lit = encoded(rng, 3, 7)[1][0]
    stale_dma = encoded(rng, 9, 8)[1][1]
    data, (lit, dma) = encoded(rng, 2, 9)

    # faults inside the discarded subframes are never parsed, the last one first
    stale_lit = m.end_row_late(stale_lit, m.lit_row_start(2), 4, rng, 48)
    stale_lit = m.end_row_early(stale_lit, m.lit_row_start(1), 30)
    stale_dma = m.cut_before(stale_dma, m.dma_row_start(8) + 5)
    stale_dma = m.end_row_late(stale_dma, m.dma_group_start(1), 3, rng, 128)
    stale_dma = m.end_row_early(stale_dma, m.dma_row_start(3), 2)
    results, records = m.expected_results(stale_lit + lit, stale_dma + dma)
    assert [r.tag for r in records] == [9]
    assert flag_tuple(statuses(results)[0]) == (0, 0, 1, 0, 0)
    assert beat_words(results[2:-2]) == m.subframe_words(*data)


def test_gaps_wait_for_the_next_subframe_that_starts():
    rng = random.Random(42)
    stale_lit = encoded(rng, 2, 7)[1][0]
    data, (lit, dma) = encoded(rng, 2, 9)
    ops = data[0]
    lit_stream = m.stray_pixel_beats(4, rng) + stale_lit + m.malformed_config(ops, "long") + lit
    dma_stream = m.stray_pixel_beats(2, rng, 128) + dma
    results, records = m.expected_results(lit_stream, dma_stream)
    assert [r.tag for r in records] == [9]
    assert flag_tuple(statuses(results)[0]) == (0, 0, 1, 1, 1)
    assert beat_words(results[2:-2]) == m.subframe_words(*data)


def faulty_pair(rng, fault):
    data_a, (lit_a, dma_a) = encoded(rng, 9, 1)
    data_b, (lit_b, dma_b) = encoded(rng, 2, 2)
    ops_b = data_b[0]
    if fault == "none":
        pass
    elif fault == "lit early tlast":
        lit_a = m.end_row_early(lit_a, m.lit_row_start(1), 17)
    elif fault == "lit early tlast on the last row":
        lit_a = m.end_row_early(lit_a, m.lit_row_start(8), 479)
    elif fault == "lit late tlast":
        lit_a = m.end_row_late(lit_a, m.lit_row_start(4), 5, rng, 48)
    elif fault == "lit row without tlast":
        lit_a = m.end_row_late(lit_a, m.lit_row_start(4), 0, rng, 48)
    elif fault == "lit late tlast on the second-to-last row":
        lit_a = m.end_row_late(lit_a, m.lit_row_start(7), 3, rng, 48)
    elif fault == "lit late tlast on the last row":
        lit_a = m.end_row_late(lit_a, m.lit_row_start(8), 5, rng, 48)
    elif fault == "lit last row without tlast":
        lit_a = m.end_row_late(lit_a, m.lit_row_start(8), 0, rng, 48)
    elif fault == "configuration beat in the rows":
        lit_a = m.cut_before(lit_a, m.lit_row_start(6) + 40)
    elif fault == "configuration beat at a row start":
        lit_a = m.cut_before(lit_a, m.lit_row_start(3))
    elif fault == "configuration packet without rows":
        lit_a = m.cut_before(lit_a, m.lit_row_start(0))
    elif fault == "malformed packet in the rows":
        lit_a = m.cut_before(lit_a, m.lit_row_start(6) + 40) + m.malformed_config(ops_b, "height")
    elif fault.startswith("malformed packet"):
        lit_b = m.malformed_config(ops_b, fault.split()[-1]) + lit_b
    elif fault == "pixel beats before the first packet":
        lit_a = m.stray_pixel_beats(3, rng) + lit_a
    elif fault == "pixel beats between subframes":
        lit_b = m.stray_pixel_beats(480, rng) + lit_b
    elif fault == "dma short row":
        dma_a = m.end_row_early(dma_a, m.dma_row_start(8), 1)
    elif fault == "dma short last row":
        dma_a = m.end_row_early(dma_a, m.dma_row_start(8), 239)
    elif fault == "dma short vector group":
        dma_a = m.end_row_early(dma_a, m.dma_group_start(1), 29)
    elif fault == "dma long row":
        dma_a = m.end_row_late(dma_a, m.dma_row_start(3), 9, rng, 128)
    elif fault == "dma long second-to-last row":
        dma_a = m.end_row_late(dma_a, m.dma_row_start(7), 3, rng, 128)
    elif fault == "dma long last row":
        dma_a = m.end_row_late(dma_a, m.dma_row_start(8), 9, rng, 128)
    elif fault == "dma last row without tlast":
        dma_a = m.end_row_late(dma_a, m.dma_row_start(8), 0, rng, 128)
    elif fault == "dma long vector group":
        dma_a = m.end_row_late(dma_a, m.dma_group_start(0), 2, rng, 128)
    elif fault == "header in the rows":
        dma_a = m.cut_before(dma_a, m.dma_row_start(5) + 7)
    elif fault == "header without tlast":
        dma_a = m.with_header_marks(dma_a, 2, 0)
    elif fault == "header with both tuser bits":
        dma_b = m.with_header_marks(dma_b, 3, 1)
    elif fault == "vector beat in a pixel row":
        tuser, tlast, data = dma_a[m.dma_row_start(2) + 3]
        dma_a[m.dma_row_start(2) + 3] = (1, tlast, data)
    elif fault == "dma beats before the first header":
        dma_a = m.stray_pixel_beats(5, rng, 128) + dma_a
    elif fault == "dma beats between subframes":
        dma_b = m.stray_pixel_beats(5, rng, 128) + dma_b
    elif fault == "missing header":
        dma_a = m.without_header(dma_a)
    elif fault == "gap and fault in one subframe":
        lit_b = m.stray_pixel_beats(2, rng) + lit_b
        dma_b = m.end_row_early(dma_b, m.dma_row_start(1), 200)
    else:
        raise ValueError(fault)
    return lit_a + lit_b, dma_a + dma_b, data_a, data_b


UNWRITTEN = {"dma short row", "dma short last row", "dma short vector group", "header in the rows",
             "gap and fault in one subframe"}


# flags are (lit_error, dma_error, dropped, lit_gap, dma_gap)
@pytest.mark.parametrize("fault, first, second", [
    ("none", (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit early tlast", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit early tlast on the last row", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit late tlast", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit row without tlast", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit late tlast on the second-to-last row", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("lit late tlast on the last row", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("lit last row without tlast", (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("configuration beat in the rows", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("configuration beat at a row start", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("configuration packet without rows", (1, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("malformed packet in the rows", (1, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet short", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet long", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet early_tlast", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet height", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet zero_height", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet pixel_inside", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("malformed packet pixel_at_tlast", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("pixel beats before the first packet", (0, 0, 0, 1, 0), (0, 0, 0, 0, 0)),
    ("pixel beats between subframes", (0, 0, 0, 0, 0), (0, 0, 0, 1, 0)),
    ("dma short row", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma short last row", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma short vector group", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma long row", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma long second-to-last row", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma long last row", (0, 0, 0, 0, 0), (0, 0, 0, 0, 1)),
    ("dma last row without tlast", (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma long vector group", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("header in the rows", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("header without tlast", (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("header with both tuser bits", (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("vector beat in a pixel row", (0, 1, 0, 0, 0), (0, 0, 0, 0, 0)),
    ("dma beats before the first header", (0, 0, 0, 0, 1), (0, 0, 0, 0, 0)),
    ("dma beats between subframes", (0, 0, 0, 0, 0), (0, 0, 0, 0, 1)),
    ("missing header", None, (0, 0, 1, 0, 1)),
    ("gap and fault in one subframe", (0, 0, 0, 0, 0), (0, 1, 0, 1, 0)),
])
def test_stream_faults(fault, first, second):
    lit, dma, data_a, data_b = faulty_pair(random.Random(50), fault)
    results, records = m.expected_results(lit, dma)
    expected = [e for e in (first, second) if e is not None]
    found = statuses(results)
    assert [flag_tuple(s) for s in found] == expected
    assert [s["rows"] for s in found] == [9, 2][-len(expected):]
    assert len(results) == 2 + sum(r.height * m.LIT_BEATS + 2 for r in records)

    # only DMA words that a fault leaves unwritten leave the rows and counts unspecified
    assert any(not record.defined for record in records) == (fault in UNWRITTEN)
    for record, subframe, flags in zip(records, [data_a, data_b][-len(expected):], expected):
        end = record.result_index + record.height * m.LIT_BEATS
        rows = results[record.result_index:end]
        if not record.defined:
            assert {beat[3] for beat in rows} == {0}
            assert results[end][3] == results[end + 1][3] == 0xFFFF << 48
        else:
            assert {beat[3] for beat in results[record.result_index:end + 2]} == {EVERY_BIT}
            assert status_fields(results[end:end + 2])["counts"] == m.flag_counts(beat_words(rows))
            if not flags[0]:
                assert beat_words(rows) == m.subframe_words(*subframe)


# rows from (row, column) on that the fault leaves at 0
@pytest.mark.parametrize("fault, zeroed", [
    ("lit early tlast", [(1, 68)]),
    ("lit early tlast on the last row", [(8, 1916)]),
    ("configuration beat in the rows", [(6, 160), (7, 0), (8, 0)]),
    ("configuration packet without rows", [(y, 0) for y in range(9)]),
])
def test_lit_faults_cancel_what_the_fault_leaves(fault, zeroed):
    lit, dma, data_a, _ = faulty_pair(random.Random(50), fault)
    results, records = m.expected_results(lit, dma)
    ops, lit_image, unlit, vectors = data_a
    left = [list(row) for row in lit_image]
    for y, x in zeroed:
        left[y][x:] = [0] * (m.COLUMNS - x)
    end = records[0].result_index + ops.height * m.LIT_BEATS
    assert records[0].status.lit_error and records[0].defined
    assert beat_words(results[records[0].result_index:end]) == direct_words(ops, left, unlit, vectors, 4)


@pytest.fixture(scope="module")
def malformed():
    case = gen_cases.malformed_case()
    results, records = m.expected_results(case.lit, case.dma)
    return case, results, records


def test_malformed_case_statuses(malformed):
    case, results, records = malformed
    flags = [(r.tag, flag_tuple(s)) for r, s in zip(records, statuses(results))]
    assert flags == [
        (250, (0, 0, 0, 1, 1)),
        (251, (1, 0, 0, 0, 0)),
        (252, (1, 0, 0, 0, 0)),
        (253, (0, 1, 0, 1, 0)),
        (254, (1, 0, 0, 0, 0)),
        (0, (0, 0, 1, 1, 1)),
        (1, (0, 0, 0, 0, 0)),
        (2, (0, 0, 0, 1, 0)),
        (3, (0, 0, 0, 1, 1)),
        (4, (0, 0, 1, 0, 0)),
        (5, (0, 0, 0, 0, 0)),
        (6, (1, 0, 0, 0, 0)),
        (7, (0, 0, 0, 0, 0)),
        (8, (0, 1, 0, 0, 0)),
        (9, (0, 0, 0, 0, 0)),
        (10, (1, 0, 0, 0, 0)),
        (11, (0, 0, 0, 0, 0)),
        (12, (0, 1, 0, 0, 0)),
        (13, (0, 0, 0, 0, 0)),
        (14, (0, 0, 0, 0, 0)),
        (15, (0, 0, 0, 1, 0)),
        (16, (1, 0, 0, 0, 0)),
        (17, (0, 0, 0, 0, 0)),
        (18, (1, 0, 0, 0, 0)),
        (19, (0, 0, 0, 0, 0)),
        (20, (0, 1, 0, 0, 0)),
        (21, (0, 1, 0, 0, 0)),
        (22, (0, 1, 0, 0, 0)),
        (23, (0, 0, 0, 0, 0)),
    ]
    assert [r.height for r in records] == [4, 4, 8, 4, 8, 7, 9, 9, 3, 5, 8, 6, 3, 6, 3, 3, 2, 3, 2, 4, 2, 2,
                                           2, 4, 2, 3, 3, 4, 2]
    assert max(r.height for r in records if r.status.faulty) <= 8

    # only a short DMA row or vector group and a header within the rows leave pixels and counts open
    assert [r.tag for r in records if not r.defined] == [253, 21, 22]
    for record in records:
        end = record.result_index + record.height * m.LIT_BEATS + 2
        masks = {beat[3] for beat in results[record.result_index:end]}
        assert masks == ({EVERY_BIT} if record.defined else {0, m.MASK_STATUS_FIELDS})

    # rows that end on the first beat of a beat pair
    first = records[23].lit_index + 2
    ends = [i - first for i in range(first, first + 4 * m.LIT_BEATS) if case.lit[i][1] and not case.lit[i][0]]
    assert ends[:4] == [479, 479 + 201, 479 + 201 + 1, 479 + 201 + 1 + 479]

    lines = gen_cases.index_lines(case, results, records)
    assert int(lines[0], 16) == 30
    assert int(lines[3], 16) == 2
    assert int(lines[3 * 5 + 3], 16) == int(lines[3 * 6 + 3], 16) == records[5].result_index
    assert int(lines[-1], 16) == len(results)


# comparison

def test_comparison_catches_a_wrong_beat():
    rng = random.Random(70)
    (_, (lit_a, dma_a)), (_, (lit_b, dma_b)) = encoded(rng, 1, 1), encoded(rng, 1, 2)
    short_dma = m.end_row_early(dma_a, m.dma_row_start(0), 100)
    expected, _ = m.expected_results(lit_a + lit_b, short_dma + dma_b)
    actual = [beat[:3] for beat in expected]
    assert m.mismatches(actual, expected) == []

    clean = len(expected) - 10
    flipped = list(actual)
    tuser, tlast, data = flipped[clean]
    flipped[clean] = (tuser, tlast, data ^ 1 << 37)
    assert m.mismatches(flipped, expected) == [clean]

    # rows of the subframe with unwritten words compare only their beat marks
    masked = 2 + 5
    flipped = list(actual)
    flipped[masked] = (0, 0, actual[masked][2] ^ 0xFFFF)
    assert m.mismatches(flipped, expected) == []
    flipped[masked] = (0, 1, actual[masked][2])
    assert m.mismatches(flipped, expected) == [masked]

    status = 2 + m.LIT_BEATS
    for index, bit in [(status, 56), (status, 59), (status, 61), (status + 1, 48), (0, 61), (0, 60),
                       (1, 0)]:
        flipped = list(actual)
        tuser, tlast, data = flipped[index]
        flipped[index] = (tuser, tlast, data ^ 1 << bit)
        assert m.mismatches(flipped, expected) == [index]
    assert m.mismatches(actual[2:], expected)[0] == 0
    assert m.mismatches(actual[:-1], expected) == [len(expected) - 1]

    # a lit fault leaves every word written, so the counts and the pixels are compared
    short_lit = m.end_row_early(lit_a, m.lit_row_start(0), 101)
    expected, _ = m.expected_results(short_lit + lit_b, dma_a + dma_b)
    actual = [beat[:3] for beat in expected]
    for index, bit in [(2 + 5, 0), (status, 0), (status, 24), (status + 1, 0), (status + 1, 24)]:
        flipped = list(actual)
        tuser, tlast, data = flipped[index]
        flipped[index] = (tuser, tlast, data ^ 1 << bit)
        assert m.mismatches(flipped, expected) == [index]


def test_case_lines():
    assert gen_cases.lit_line((1, 1, 0xABC)) == "3000000000abc"
    assert gen_cases.dma_line((2, 1, 0xFF)) == "5" + "0" * 30 + "ff"
    assert gen_cases.dma_line((3, 0, 1 << 127)) == "68" + "0" * 31
    assert gen_cases.result_line((1, 0, 5, m.MASK_STATUS_FIELDS)) == (
        "2" + "0" * 15 + "5" + "ffff" + "0" * 12)


def test_pairing_case_resets_while_a_header_waits():
    case = gen_cases.pairing_case()
    results, records, cuts = gen_cases.case_results(case)
    assert [(r.tag, r.status) for r in records] == [
        (0x80, m.Status()),
        (0x82, m.Status(dropped=True, lit_gap=True, dma_gap=True)),
        (0x84, m.Status(dropped=True)),
        (0x86, m.Status(dropped=True, lit_gap=True)),
    ]
    assert len(cuts) == 3
    for lit_stop, dma_stop, trigger, after in cuts:
        assert trigger <= after and results[after:after + 2] == RESET_PACKET

    # two resets after the header of 0x81 and 0x83, the first inside the last lit row of 0x80
    for (lit_stop, dma_stop, _, _), tag in zip(cuts, (0x81, 0x83)):
        tuser, _, data = case.dma[dma_stop - 1]
        assert tuser & 2 and data & 0xFF == tag
    assert case.lit[cuts[0][0]][0] == 0 and cuts[0][0] == m.lit_row_start(8) + 120
    assert cuts[0][2] < records[0].result_index + 9 * m.LIT_BEATS
    assert case.lit[cuts[1][0]][0] == 1 and (case.lit[cuts[1][0]][2] >> 32) & 0xFF == 0x83

    # one after the packet of 0x85, ahead of its header
    lit_stop, dma_stop = cuts[2][:2]
    assert case.lit[lit_stop - 1][:2] == (1, 1) and (case.lit[lit_stop - 2][2] >> 32) & 0xFF == 0x85
    assert case.dma[dma_stop][0] & 2 and case.dma[dma_stop][2] & 0xFF == 0x85


@pytest.mark.parametrize("build", [gen_cases.crop32_case, gen_cases.stalls_case,
                                   gen_cases.malformed_case, gen_cases.pairing_case])
def test_case_files_are_current(build):
    case = build()
    files, _, _ = gen_cases.case_files(case)
    for suffix, lines in files.items():
        path = gen_cases.CASE_DIR / f"{case.name}.{suffix}"
        assert path.read_text().splitlines() == lines, f"{path} differs from model/gen_cases.py"


def result_subframes(path):
    subframes = []
    words = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        if int(line[0], 16) & 2:
            if words:
                subframes.append([words[y:y + m.COLUMNS] for y in range(0, len(words), m.COLUMNS)])
                words = []
            continue
        data = int(line[1:17], 16)
        words += [(data >> (16 * k)) & 0xFFFF for k in range(4)]
    return subframes


def repairs_past_4095(words):
    height = len(words)
    found = {p: set() for p in range(8)}
    for y in range(1, height - 1):
        for x in range(1, m.COLUMNS - 1):
            if not words[y][x] >> 13 & 1:
                continue
            sums = []
            for nx in (x - 1, x, x + 1):
                column = [words[ny][nx] for ny in (y - 1, y, y + 1) if (ny, nx) != (y, x)]
                sums.append(sum(w & 0xFFF for w in column if not w >> 13 & 1))
            if min(sums) >= 4096 and words[y][x] >> 14 & 1:
                found[x % 8].add((y // 8, x // 8))
    return found


@pytest.mark.parametrize("name", ["crop32", "stalls", "workload"])
def test_repair_sees_column_sums_past_4095(name):
    for words in result_subframes(gen_cases.CASE_DIR / f"{name}.res"):
        found = repairs_past_4095(words)
        assert all(len(blocks) >= 4 for blocks in found.values()), {
            p: len(blocks) for p, blocks in found.items()}


@pytest.mark.parametrize("build", gen_cases.CASES)
def test_case_files_begin_with_the_reset_packet(build):
    name = build.__name__.removesuffix("_case")
    with open(gen_cases.CASE_DIR / f"{name}.res") as results:
        head = [next(results).strip() for _ in range(4)]
    with open(gen_cases.CASE_DIR / f"{name}.idx") as index:
        first_result = [line.strip() for line in index][4]
    assert head[0].startswith("//") and "reset" in head[1] and head[1].startswith("//")
    assert head[2:] == ["2" + "2" + "0" * 15 + "f" * 16, "3" + "0" * 16 + "f" * 16]
    assert int(first_result, 16) == 2
