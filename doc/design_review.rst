Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was
worked through it later. Each finding below came with a failing case. The fix column says how the
specification answers it, and the last column names the bench run (``test=...``) or flow run that
covers it. Bench runs are those of the top-level bench in design.json, and flow runs are recorded under
``runs/``.

First review
------------

====  ========  ===============================================  ==========================================  ==========================
id    severity  failing case                                     fix                                         covered by
====  ========  ===============================================  ==========================================  ==========================
R1    serious   A block's nine columns span two row-buffer       Both rows are read at ``w'`` and ``w'+1``   ``test=vectors``,
                words. With one word a row, dx = -2 at x0 = 80   in consecutive cycles, the first word is    ``test=crop32``
                gets only column 79, and words -1 and 240 are    registered, addresses clamp to 0..239 and
                read at the row ends.                            edge columns are substituted.
R2    serious   A one-cycle stall loses the word read before     Each wrapper keeps ``freeze_q``; its hold   ``test=stalls``,
                the freeze, because the macro drives X after a   register drives the read port from the      ``test=crop32``;
                cycle without ``ce_in``.                         second frozen cycle through the first       with the macro's
                                                                 cycle after the freeze.                     clock gated,
                                                                                                             ``make
                                                                                                             macro-hold-sim``
R3    serious   Height 1192 or 24: the next subframe's vectors   The strip reader starts a subframe only     ``test=heights``, strip
                of block row 0 overwrite the bank that the last  after the previous one has issued its last  assertion on the bank
                lit rows still read.                             read, so no bank of the previous subframe
                                                                 is written. The RTL asserts that no vector
                                                                 write meets the bank being read.
R4    serious   ``rst_n`` falls mid-cycle, the region resets     The port registers clear one edge before    ``test=reset``
                take one edge and the handshake registers        the logic behind them, so no beat enters
                another, so beats enter logic being cleared.     logic in reset (made synchronous by S2).
R5    serious   Two line buffers rotated on a shared channel do  Superseded by S3: every macro is upright,   floorplan check in CI,
                not fit the planned 47 um zone.                  and the line buffers stand in the north     placed run record
                                                                 band beside the row buffers.
R6    moderate  Height 2 waits for rows 2 and 3, which never     Prefill rows 0 to ``min(3, height-1)``,     ``test=heights``
                come, and the block deadlocks at heights 1       lit row ``y`` waits for unlit row
                to 3.                                            ``min(y+3, height-1)``.
R7    moderate  Row 0 with dy = -5 takes ``r1 = r0 + 1`` = 1     ``r0`` and ``r1`` are clamped each on its    ``test=vectors``, model
                with weight 3/4 instead of replicating row 0.    own.                                           test of the edge rule
R8    moderate  An ISP that waits for ``m_res_tvalid`` before    The freeze is set only while the output     ``test=isp_wait``
                raising ``m_res_tready`` holds the freeze on     buffer holds a beat or one enters.
                with an empty buffer.
R9    moderate  At three lanes a block takes three cycles, and   One vector word every two blocks.           trial synthesis at
                a vector read every fourth cycle overwrites                                                  ``LANES`` = 3
                decoded vectors before use.
R10   moderate  The path budgets left out clock to Q, clock      Register to register is about 800 ps of     placed timing at SS in
                OCV and the derate, and miss by about 94 ps.     logic and wire, the freeze net about        the trial run record
                                                                 680 ps.
====  ========  ===============================================  ==========================================  ==========================

Second review
-------------

====  ========  ===============================================  ==========================================  ==========================
id    severity  failing case                                     fix                                         covered by
====  ========  ===============================================  ==========================================  ==========================
S1    serious   After a reset or a stream fault the lit side     The configuration packet and a new DMA      ``test=malformed``,
                resumes at subframe N+1 and the DMA side at      header beat carry a subframe tag. The       ``test=reset``
                N+2, and every later subframe is cancelled       older side is discarded until the tags
                against the wrong unlit data with no error.      match, and ``dropped`` is reported.
S2    serious   The asynchronous clear of ``s_lit_tready``,      ``rst_n`` is synchronized on both edges,    ``test=reset``
                ``s_dma_tready`` and ``m_res_tvalid`` can fall   and the three port registers clear
                inside the setup window of the neighbours'       synchronously one edge before their
                flops, which keep running.                       regions and are released with them.
S3    serious   A macro turned by 90 degrees is not              Macros take R0, MX, MY or R180 only. The    floorplan check in CI
                manufacturable in a FinFET process, so the       floorplan is redrawn with all nine
                planned line-buffer placement is void.           256x128 macros upright in the north band.
S4    serious   A subframe of height 1 after a full one          Lit row 0 also waits until the previous     ``test=heights``
                reaches the repair unit while it still flushes   subframe's status packet has entered the
                the previous last row.                           output buffer.
====  ========  ===============================================  ==========================================  ==========================

Review of the revised specification
-----------------------------------

The specification that answered S1 to S4 was reviewed again in the same way. Its findings:

====  ========  ===============================================  ============================================  ==========================
id    severity  failing case                                     fix                                           covered by
====  ========  ===============================================  ============================================  ==========================
T1    serious   ``s_lit_tvalid`` falls for one cycle inside a    The lit input buffer holds four beats and a   ``test=crop32``,
                row. A pipeline built for back-to-back groups    block starts only when all its pixels are     ``test=dma_slow``
                slips its vector reads, loads the first word     there. Every unit steps on valid groups at
                from a cycle without a read and loses the        block granularity.
                line-buffer phase.
T2    serious   The front end sees the old ``rows_loaded`` of    ``sf_start`` and ``sf_drop_dma`` stay         ``test=heights``,
                1200 one edge after ``sf_start`` and sends row   outstanding until ``hdr_valid`` falls, and    ``test=malformed``
                0 while rows 0 to 3 are still written. A second  ``rows_loaded`` is read only when nothing
                ``sf_drop_dma`` can discard the next header.     is outstanding.
T3    moderate  A malformed packet between subframes set         Faults between subframes set ``lit_gap``      ``test=malformed``
                ``lit_error`` on the next good subframe and      or ``dma_gap``, which leave the pixels
                voided its pixels.                               specified.
T4    moderate  After a reset of the ACU alone the ISP cannot    A status packet with the ``reset`` bit is     ``test=reset``
                tell the rows of the cut subframe from those     sent after every reset, before any row.
                of the next.
T5    moderate  Whether pairing discards are faults was open.    They set only ``dropped``.                    ``test=malformed``
T6    moderate  ``grp_side`` read as an enumeration loses a      Three independent flag bits.                  ``test=heights``
                marking at height 1.
T7    moderate  The floorplan and clock tree of the redrawn      Written into the plan with the trial          floorplan check in CI
                macro field were missing.                        floorplan.
T8    minor     Rows 5 and 6 were allowed at once in one         One rule: rows 0 to 6 once the previous       RTL assertion in the
                document and after lit rows 0 and 1 in the       subframe has issued its last read.            strip reader
                other.
T9    minor     The freeze timing was worded two ways.           The freeze register is fed from the pin.      ``test=stalls``
T10   minor     The release order of the port registers was      They take their first free edge with the      ``test=reset``
                misstated.                                       logic.
T11   minor     A reset while a header waits for pairing loses   None. The held start is lost, the pair is     ``test=pairing``
                that subframe pair.                              dropped and pairing recovers at the next,
                                                                 as the reset section of the interface
                                                                 states.
T12   minor     The throughput figures left out the row gap.     Recomputed with ``ROW_GAP``.                  ``test=workload``
T13   minor     The fault table left the ``tlast`` of a header,  Settled in the fault table.                   model tests
                a short configuration packet and the end of a
                discard open.
====  ========  ===============================================  ============================================  ==========================

Smaller points taken into the specification: the offset tracker is 17-bit signed with an 18-bit update
difference, the prefill is about 1,080 cycles, and the scan-flop swap adds area that the 53% utilization
already counts.

Review of the power recovery of release 1.2
-------------------------------------------

Release 1.2 gates each fakeram's clock by its access inside its wrapper and designs the clock tree's
leaf level for power. That job was reviewed against the released design, looking for faults between
the parts. The findings are those of the section "Review of the power recovery plan for release 1.2"
in the Design review of the architecture plan.

====  ========  ===============================================  ============================================  ==========================
id    severity  failing case                                     fix                                           covered by
====  ========  ===============================================  ============================================  ==========================
P1    serious   With each fakeram clocked by its wrapper's       The clock stage finds each wrapper gate by    fakeram arrivals against
                gate, the clock script finds no fakeram on       query as the gate that drives a fakeram       the registers' mean at SS
                ``clk``, and the centroid of the empty           clock pin. The gate takes the place of its    and FF, before and after,
                ``clk_sram`` branch divides by zero. Past that,  fakeram's branch buffer, fed from the trunk,  in ``runs/cts-4.rst``, and
                the tree builder takes the wrapper gates for     its net is kept from the tree builder, and    the final run
                register gates and the balancing aims them at    the balancing gives it the fakerams' lead.
                the register target, which clocks a row buffer
                91 ps after its address register at FF.
P2    serious   The worst hold into a fakeram at FF is           The fakerams' lead over the registers' mean   hold at FF into every
                +11.7 ps (``u_strip.vs_wr_data[10]`` to          (about 25 ps at FF) is held as a figure.      fakeram pin and setup at
                ``wd_in[10]`` of ``u_vecstore``). An ICGx2 at a  The wrapper gates become ICGx4 in the clock   SS at every wrapper gate's
                fakeram clock pin takes about 37 ps at FF        stage, and the enable's setup is budgeted at  enable, in
                against about 21 ps for the BUFx8 that it        the gate's clock pin, which sits the lead     ``runs/cts-4.rst`` and the
                replaces, and the balancing can only add         plus the gate's delay ahead of the            final run
                delay, so the fakeram inputs fall below the      registers.
                hold bar.
P3    serious   A leaf level well inside the skew bar can move   Each leaf candidate is also judged on the     table of leaf candidates
                the port registers by a few ps, and three bars   port registers' arrival against the mean,     in ``runs/cts-4.rst``
                have under 3 ps to spare: setup +11.4 ps at SS   the freeze net's slack and the hold-cell
                (``m_res_tready`` to                             count, scan inputs apart.
                ``u_out.entry_data[201]``), hold +10.8 ps at FF
                (``s_lit_tdata[8]`` to
                ``u_front.buffer_beat[158]``) and hold +9.9 ps
                on the scan inputs. More gate copies also load
                the freeze net.
P4    serious   The clock script moved the test pin of every     The fakerams are not clocked in shift. The    ``make scan-sim``, which
                clock gate to the gates' ``scan_en`` tree, so    wrapper gate's enable takes ``~scan_en`` and  counts the edges at every
                the layout decided whether the fakerams are      its test pin is tied low, and the clock       fakeram clock pin while
                clocked in shift. A clocked fakeram writes       stage moves only the register gates' test     ``scan_en`` is high and
                random words at random addresses, and            pins. The macros are in no chain, so nothing  fails on any, on the final
                equivalence and the gate-level bench hold        in them needs a clock in shift.               netlist; fault
                ``scan_en`` at 0 and see nothing.                                                              ``scan_sram_clock_in_shift``
P5    serious   A clock power estimate without the workload's    The workload's duties of the gate enables     clock-stage power
                activity charges a gated clock at full rate or   (``test=workload,seed=1``) are annotated      estimate in
                at a duty near one half. The hold gates over     before leaf designs are compared.             ``runs/cts-4.rst``, which
                1,184 registers, whose enable is near 0 in the                                                 states the activity it
                workload, then count far too high, and the                                                     read
                fakeram gates show little of their saving.
====  ========  ===============================================  ============================================  ==========================

The check of P4 was first run on the placed database of the gated RTL. It counted no edge at any of
the ten fakeram clock pins in shift, and with the test pin of row buffer 3's gate moved to ``scan_en``
it counted 2,589 edges there and failed. The clock-stage record of P1, P2, P3 and P5 is
``runs/cts-4.rst``. On the final layout, route-10 with eco-9, the covering runs gave these figures:

====  ==================================================================  ==========================
id    figure on the final layout                                          run
====  ==================================================================  ==========================
P1    fakerams ahead of the flops' mean by 56.0 ps at SS and 33.1 ps at   views on eco-9
      FF (release 1.1: 43.9 and 25.4 ps)                                  (``insertion.txt``)
P2    hold at FF into the fakeram pins at least +10.0 ps                  record-4
      (``u_vecstore``, ``wd_in[9]``); setup at SS at the wrapper
      gates' enables at least +245.7 ps (``u_vecstore``, from
      ``u_out.freeze``)
P3    input setup at SS +35.8 ps (``m_res_tready``), input hold at FF     record-4 and a session of
      +11.2 ps (``s_lit_tdata[34]``), hold at FF on a scan input          one corner on its SPEF
      +10.2 ps
P4    no fakeram clock edge in shift at any of the ten pins               scan-sim on eco-9
P5    clock power of the leaf candidates at the workload's duties         ``runs/cts-4.rst``
====  ==================================================================  ==========================
