Kulmbach-ACU interface
======================

The ACU takes a lit IR subframe on ``s_lit_*``, the previous unlit subframe and its motion vectors on
``s_dma_*``, and returns the cancelled and repaired subframe with per-pixel flags on ``m_res_*``. All three
ports are AXI4-Stream, all are synchronous to ``clk``, and a transfer takes place at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. A subframe is always 1920 pixels wide. Its height is
given by its configuration packet and lies between 1 and 1200 rows.

This document gives every rule that a bench needs to predict the ports. The arithmetic is defined in
`Arithmetic`_, and the reference model in ``model/`` follows it bit for bit.

Ports
-----

======================  ====  =====  =====  ==================================================
port                    dir   width  side   function
======================  ====  =====  =====  ==================================================
``clk``                 in    1      south  the only clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``               in    1      south  reset, active low, asynchronous to ``clk``
``s_lit_tdata``         in    48     west   four 12-bit pixels, or configuration fields
``s_lit_tuser``         in    1      west   1 on every beat of a configuration packet
``s_lit_tlast``         in    1      west   last beat of a configuration packet or of a pixel row
``s_lit_tvalid``        in    1      west   beat valid
``s_lit_tready``        out   1      west   beat accepted, driven from a register
``s_dma_tdata``         in    128    north  eight 16-bit pixel containers, eight vectors, or a header
``s_dma_tuser``         in    2      north  bit 0 on vector beats, bit 1 on the header beat
``s_dma_tlast``         in    1      north  last beat of a header, a vector group or a pixel row
``s_dma_tvalid``        in    1      north  beat valid
``s_dma_tready``        out   1      north  beat accepted, driven from a register
``m_res_tdata``         out   64     east   four 16-bit result words, or status fields
``m_res_tuser``         out   1      east   1 on the two beats of the status packet
``m_res_tlast``         out   1      east   last beat of a result row and of the status packet
``m_res_tvalid``        out   1      east   beat valid, driven from a register
``m_res_tready``        in    1      east   beat taken by the ISP
``scan_en``             in    1      south  scan shift enable, held at 0 in ``func``
``scan_in``             in    8      south  scan chain inputs
``scan_out``            out   8      south  scan chain outputs
======================  ====  =====  =====  ==================================================

Every output comes straight from a register. Every stream input goes to the input buffer or the port
register of its stream, where ``s_dma_tvalid``, ``s_lit_tvalid`` and ``m_res_tready`` pass through the
few gates of the buffer's write or pop enable. The RTL drives ``scan_out`` at 0. The chains are stitched in the layout, and in
``func`` the block does not read ``scan_in``.

Lit stream
----------

A lit subframe is one configuration packet followed by ``height`` pixel rows. There is no gap rule:
``s_lit_tvalid`` may fall at any beat.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The packet has exactly two beats, both with ``s_lit_tuser`` at 1 and ``s_lit_tlast`` only on the second.

====  ======  ==============  ===================================================
beat  bits    field           meaning
====  ======  ==============  ===================================================
0     10:0    ``height``      rows in the subframe, 1 to 1200
0     15:11   reserved        ignored
0     31:16   ``ratio``       exposure ratio, unsigned Q4.12
0     39:32   ``tag``         subframe number, compared with the DMA header
0     47:40   reserved        ignored
1     11:0    ``noise_low``   lower noise bound, unsigned
1     23:12   ``noise_high``  upper noise bound, unsigned
1     35:24   ``sat_level``   saturation level, unsigned
1     47:36   reserved        ignored
====  ======  ==============  ===================================================

The operands of a packet apply to the pixels of its own subframe only. A packet may arrive while the
previous subframe is still being processed, and no pixel of that subframe changes.

Pixel row
~~~~~~~~~

A row has 480 beats with ``s_lit_tuser`` at 0, and ``s_lit_tlast`` is 1 on beat 479 only. Pixel ``k``
(0 to 3) of beat ``j`` is column ``4j + k`` and stands in bits ``12k+11:12k``.

DMA stream
----------

An unlit subframe is a header beat, then for each row ``u`` from 0 to ``height-1`` the vector group of
block row ``u/8`` where ``u`` is a multiple of 8, then pixel row ``u``. A subframe of height ``h`` has
``ceil(h/8)`` vector groups. The DMA side takes its height from the lit configuration packet whose tag
matches (`Subframe pairing`_).

======================  ==========  ======  ========================================================
beat                    ``tuser``   beats   contents
======================  ==========  ======  ========================================================
header                  ``2'b10``   1       bits 7:0 the subframe ``tag``, other bits ignored; ``tlast`` 1
vector group            ``2'b01``   30      slot ``k`` of beat ``j`` (bits ``16k+15:16k``) is the vector of block ``8j+k``
pixel row               ``2'b00``   240     container ``k`` of beat ``j`` (bits ``16k+15:16k``) holds column ``8j+k`` in bits 11:0
======================  ==========  ======  ========================================================

``s_dma_tlast`` is 1 on the last beat of each vector group and pixel row, and on the header. Bits 15:12
of a pixel container are ignored. A vector is ``{dy[7:0], dx[7:0]}``, each two's complement in quarter
pixels, and it applies to the 8x8 block of the lit subframe at block column ``8j+k`` of its block row.
``s_dma_tuser[1]`` marks a header whatever the value of bit 0, and such a header is no fault.

Result stream
-------------

For each subframe the ACU sends ``height`` result rows and then a status packet. Result rows keep the
order of the lit rows. After every reset, and before any result row, the ACU sends one status packet
with the ``reset`` bit set, ``rows`` 0, ``tag`` 0 and all counts 0, so that an ISP which saw a subframe
cut short by the reset knows where the next one begins.

A result row has 480 beats with ``m_res_tuser`` at 0, and ``m_res_tlast`` is 1 on beat 479. Word ``k``
(bits ``16k+15:16k``) of beat ``j`` is column ``4j + k``:

=====  ============  ===========================================================
bits   field         meaning
=====  ============  ===========================================================
11:0   pixel         the result, unsigned 12-bit
12     motion        the residual fell below ``-noise_low`` and the smallest tap was used
13     saturated     the lit pixel is at or above ``sat_level``
14     repaired      the pixel was replaced by the mean of its unsaturated neighbours
15     clipped       the cancelled value was clamped at 0 or 4095
=====  ============  ===========================================================

The status packet has two beats with ``m_res_tuser`` at 1 and ``m_res_tlast`` on the second. Each count
is the number of result pixels of the subframe with that flag set.

====  ======  ===================  ==========================================================
beat  bits    field                meaning
====  ======  ===================  ==========================================================
0     23:0    ``motion_count``     pixels with the motion flag
0     47:24   ``saturated_count``  pixels with the saturated flag
0     55:48   ``tag``              the subframe's tag
0     56      ``lit_error``        a format fault within the lit subframe
0     57      ``dma_error``        a format fault within the DMA subframe
0     58      ``dropped``          a subframe was dropped by the pairing rule before this one
0     59      ``lit_gap``          lit beats were discarded between the previous subframe and this one
0     60      ``dma_gap``          DMA beats were discarded between the previous subframe and this one
0     61      ``reset``            the packet follows a reset and closes no subframe
0     63:62   zero
1     23:0    ``repaired_count``   pixels with the repaired flag
1     47:24   ``clipped_count``    pixels with the clipped flag
1     58:48   ``rows``             the subframe's height
1     63:59   zero
====  ======  ===================  ==========================================================

``m_res_tvalid`` may fall between any two beats. ``m_res_tdata``, ``m_res_tuser`` and ``m_res_tlast``
hold while ``m_res_tvalid`` is 1 and ``m_res_tready`` is 0.

Arithmetic
----------

Pixels are unsigned 12-bit and the ratio is unsigned Q4.12. Let ``L`` be the lit pixel at column ``x`` of
row ``y``, in block column ``b = x/8`` and block row ``y/8``, and let ``(dx, dy)`` be that block's vector.

===============  ==================================================================================
step             definition
===============  ==================================================================================
clamp            ``dx`` is clamped to -16..+15 and ``dy`` to -8..+11
fractions        ``fx = dx mod 4``, ``fy = dy mod 4`` (0 to 3)
rows             ``r0 = clamp(y + floor(dy/4), 0, height-1)``, ``r1 = clamp(y + floor(dy/4) + 1, 0, height-1)``
columns          ``c0 = clamp(x + floor(dx/4), 0, 1919)``, ``c1 = clamp(x + floor(dx/4) + 1, 0, 1919)``
taps             ``U00 = P(r0,c0)``, ``U10 = P(r0,c1)``, ``U01 = P(r1,c0)``, ``U11 = P(r1,c1)`` of the unlit subframe
interpolation    ``Ui = ((4-fx)(4-fy)U00 + fx(4-fy)U10 + (4-fx)fy U01 + fx fy U11 + 8) >> 4``
smallest tap     ``Um = min(U00, U10, U01, U11)``
scale            ``S = (Ui * ratio + 2048) >> 12`` and ``Sm = (Um * ratio + 2048) >> 12``, both 16-bit
residual         ``r = L - S``. If ``r < -noise_low``, motion is set and ``r = L - Sm``
offset           ``result = sat12(r - ((off + 8) >>> 4))``, with ``off`` the lane's tracker before this pixel
tracker update   if there is no motion and ``-noise_low <= r <= noise_high``, ``off = off + (((r << 4) - off + 8) >>> 4)``
clipped          ``r - ((off + 8) >>> 4)`` is below 0 or above 4095
saturated        ``L >= sat_level``
===============  ==================================================================================

``>>>`` is an arithmetic shift, ``sat12`` clamps to 0..4095, and ``floor`` and ``mod`` round toward minus
infinity. ``off`` is signed with 4 fraction bits and is 0 at the start of every subframe.

Each lane has its own tracker. Lane ``i`` of ``LANES`` takes, in every block, the block's columns
``8b + p`` with ``p mod LANES = i`` (``LANES`` 4: columns ``x mod 4 = i``; ``LANES`` 3: ``p`` in
``{i, i+3, i+6}`` below 8), and its tracker steps through these pixels in raster order across rows. The
design is built with ``LANES`` = 4.

Saturation repair
~~~~~~~~~~~~~~~~~

A pixel whose saturated flag is set takes the mean of those of its eight neighbours that lie inside the
subframe and are not saturated. The neighbours' values are their cancelled results before repair. With
``n`` such neighbours and their sum ``s``, the result is ``(2s + n) / (2n)`` (integer division) and the
repaired flag is set. With ``n`` = 0 the cancelled word stays, its motion and clipped flags included,
and the saturated flag is set. The motion and clipped flags of a repaired pixel are those of its
cancelled value.

Subframe pairing
----------------

Each side holds the start of its next subframe (the configuration packet, the header) until the previous
subframe has finished with the row buffers, that is, until the last lit row of the previous subframe has
issued its reads. Then the tags are compared, modulo 256, with ``d = (lit tag - DMA tag) mod 256``:

==========  =====================================================================================
``d``       outcome
==========  =====================================================================================
0           the subframe starts on both sides
1 to 127    the DMA subframe is older: the DMA side discards it up to the next header
128 to 255  the lit subframe is older: the lit side discards it up to the next configuration packet
==========  =====================================================================================

A discarded subframe gives no result rows and no status packet. The ``dropped`` bit is set in the status
packet of the next subframe that starts. Beats discarded by this rule are not faults and set no other
bit. After lost, late or extra subframes on either side, the next pair with equal tags is processed
normally, provided that the two sides stay fewer than 128 subframes apart.

Lit row ``y`` is processed once unlit row ``min(y+3, height-1)`` and the vectors of block row ``y/8``
are held. Lit row 0 also waits until the previous subframe's status packet has been sent into the output
buffer. The DMA side loads rows ahead of the lit side as far as the row buffers allow.

Stream faults
-------------

A fault sets a status bit and never stops the block. The lit subframe runs from its configuration packet
to beat 479 of its last row, and the DMA subframe from its header to beat 239 of its last row. A fault
within a subframe sets ``lit_error`` or ``dma_error`` in that subframe's status packet, and its beat
structure is still exactly ``height`` rows and the status packet.

The result rows and the flag counts of a subframe with a fault follow `Arithmetic`_ on the pixels and
vectors as the table below leaves them, provided that every row-buffer and vector word of the subframe
was written. That holds after every lit fault, and after a DMA row or vector group that is too long or
has the wrong ``tuser[0]``. A DMA row or vector group that ends early, and a header within the rows,
leave words unwritten, and these keep what an earlier row or subframe wrote there, or an unknown value
after power-up. The ports do not define that content, so the pixel values and the four flag counts of
such a subframe are not specified, while its tag, its status bits and ``rows`` still are.

Beats discarded outside a subframe, including a malformed configuration packet and the
rest of a subframe cut off by a reset, set ``lit_gap`` or ``dma_gap`` in the status packet of the next
subframe that starts, and leave its pixels intact. A discard that continues up to ``tlast`` includes the
beat with ``tlast``.

====================================================  ========================================================
fault                                                 response
====================================================  ========================================================
lit row ends early (``tlast`` before beat 479)        the row is completed with pixels of value 0
lit row too long (no ``tlast`` on beat 479)           beat 479 ends the row. Later beats are discarded up to ``tlast`` or a
                                                      ``tuser`` beat. Within the subframe the discard sets ``lit_error``, and after
                                                      the last row it lies outside the subframe. The missing ``tlast`` sets no bit
                                                      of its own
configuration beat within the rows of a subframe      the remaining rows are completed with 0, then the packet starts the next subframe
configuration packet not two beats, or ``height``     the packet is discarded. A pixel beat before its ``tlast``
outside 1 to 1200                                     ends the packet and is then discarded too
pixel beat where a configuration packet is expected   discarded
DMA row or vector group ends early                    the remaining words of that row or group are not written
DMA row or vector group too long                      its last beat ends it. Later beats are discarded up to ``tlast`` or a header.
                                                      Within the subframe the discard sets ``dma_error``, and after the last row it
                                                      lies outside the subframe. The missing ``tlast`` sets no bit of its own
header within the rows of a subframe                  the remaining rows are taken as loaded, then the header starts the next subframe.
                                                      The ``tlast`` of a header is not checked
``tuser[0]`` that disagrees with the expected beat    the beat is taken as the expected kind
beat other than a header where a header is expected   discarded
====================================================  ========================================================

Stall
-----

The freeze is a register fed from the ``m_res_tready`` pin through one gate of qualification. It is set at
the edge where ``m_res_tready`` is sampled low while the output buffer holds a beat or a beat enters it,
and it stops every pipeline register, offset tracker and memory read of the block at the following edge. The
output buffer holds four beats and is never frozen. It pops on ``m_res_tready`` itself, so the ISP sees
ordinary AXI4-Stream behaviour: every beat is sent once and in order, under any pattern of
``m_res_tready``, including an ISP that waits for ``m_res_tvalid`` before it raises ``m_res_tready``.

=====  ===================================================================================
edge   event, for a stall that starts with ``m_res_tready`` low before edge ``t``
=====  ===================================================================================
t      no beat leaves. The pipeline's last stage may push one beat. The freeze is set
t+1    the pipeline does not advance, and neither do the front end and the strip reader, whose row-buffer and vector writes wait too
t+2    and later, the input buffers fill up, then ``s_lit_tready`` and ``s_dma_tready`` fall
=====  ===================================================================================

The freeze clears at the edge that samples ``m_res_tready`` high, and the pipeline moves again at the
next edge. At most one beat enters the output buffer after the first refused beat, so it never holds
more than two. The lit input buffer holds four beats and the DMA input buffer two.

Memories seen from the ports
----------------------------

The rules below decide where two requests meet on one memory. They cannot be seen at the ports, except as
throughput, and the RTL asserts each of them.

==================================  ============================================================================
resource                            outcome
==================================  ============================================================================
vector store, read against write    the fetch reads first and the strip reader's write waits one cycle. They never
                                    address one bank in one cycle, so their order is free
row buffer, write against read      unlit rows 0 to 6 of a subframe are written once the previous subframe has issued
                                    its last read, and row ``u`` from 7 on once lit row ``u-5`` has, so the buffer
                                    being written is never read
line buffer, read then write        in each block the word is read in the first cycle and written at the same
                                    address in the last, so the read returns the older row
output buffer, push against pop     both may happen at one edge, and the popped beat is the older one
==================================  ============================================================================

Reset
-----

Both the fall and the rise of ``rst_n`` pass through a synchronizer of two flip-flops on the rising edge
of ``clk``, so no output changes except at a rising edge of ``clk``. The registers that drive
``s_lit_tready``, ``s_dma_tready`` and ``m_res_tvalid`` clear at the first edge after the synchronizer
shows the reset, and the logic behind them enters reset one edge later. On release the port registers
and the logic take their first free edge together, so a transfer completes at the earliest one edge
after the logic has left reset. A transfer can therefore complete only into logic that is not in reset,
and a beat taken just before the logic enters reset is lost with the rest of its subframe.

The rising edges at which ``rst_n`` is low are counted as 1, 2, 3 and so on, and the edges after it
rises are counted again from 1. For each change of ``rst_n``, the first column holds where the change
comes at least a setup time ahead of edge 1, so that the synchronizer takes it at that edge. The second
holds where the first flip-flop of the synchronizer goes metastable at edge 1 and settles to the old
level, which moves everything that follows by one edge.

=========================  ==============================  ==============================
edge                       change taken at edge 1          first flip-flop metastable
=========================  ==============================  ==============================
low, 1 to 3                a transfer may complete         a transfer may complete
low, 4                     no transfer completes           a transfer may complete
low, 5 and later           no transfer completes           no transfer completes
high, 1 to 4               no transfer completes           no transfer completes
high, 5                    a transfer may complete         no transfer completes
high, 6 and later          a transfer may complete         a transfer may complete
=========================  ==============================  ==============================

Wherever no transfer completes, ``s_lit_tready``, ``s_dma_tready`` and ``m_res_tvalid`` are low,
whatever the sources and the ISP drive. The minimum reset is ``rst_n`` low across 4 rising edges, and a
shorter pulse may be missed or taken. After ``rst_n`` rises, ``s_lit_tready`` and ``s_dma_tready`` rise
within 6 edges, and a beat offered in the first cycle after the reset waits for them.

A reset ends every subframe in progress. ``m_res_tvalid`` falls without a transfer, which AXI4-Stream
allows only at a reset. Beats already sent on ``m_res_*`` stay sent, and the rest of that subframe, with
its status packet, is never sent. The first packet after the reset is the status packet with the
``reset`` bit. The lit side then expects a configuration packet and the DMA side a header, the offset
trackers start at 0 with the next subframe, and the status bits start clear.

A DMA header that was accepted before the reset is lost with it, whether it waits for its configuration
packet or for the previous subframe to finish with the row buffers. So is a configuration packet that
waits for pairing. The outcome then follows from what the sources send after the reset:

==============================================  ========================================================
sent after the reset                            outcome
==============================================  ========================================================
the rest of a subframe that the reset cut, or   discarded up to the next configuration packet or header,
of one whose start was lost                     and ``lit_gap`` or ``dma_gap`` is set in the next
                                                subframe that starts
the lit subframe whose header was lost, and a   the lit subframe is the older one and is dropped.
later header on the DMA side                    ``dropped`` is set in the next subframe that starts,
                                                which is processed normally
the DMA subframe whose configuration packet     the DMA subframe is the older one and is dropped, with
was lost, and a later packet on the lit side    the same outcome
both starts of one subframe                     the subframe starts and is processed normally
==============================================  ========================================================

Throughput
----------

At 1.0 GHz and ``LANES`` = 4 the block takes one lit beat and sends one result beat per cycle within a
row. Each row also takes a row head and a gap of ``ROW_GAP`` = 4 cycles, so a row takes 485 cycles and a
full-height subframe about 583,100 cycles: 1200 rows of 485 cycles and the prefill of the first rows (960
pixel beats and 120 vector words, about 1,080 cycles). The final row of repair overlaps the next
subframe's prefill. That is 0.58 ms for the 1 ms slot, 3.95 Gpix/s over a subframe and 4.0 Gpix/s within
a row, against the required 2.3 Gpix/s. The DMA side needs 240 beats a row and 30 beats every eight
rows, which is 51% of its beats and about 54% of its cycles, since the four vector words of a beat are
written one a cycle behind the fetch's reads.
