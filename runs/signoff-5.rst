Release run signoff-5 on route-7 with eco-3
===========================================

``make signoff CORES=12 SIGNOFF_ARGS=--release`` from a clean checkout of commit b265f50, with an empty
home folder and a new build folder, 1 hour 56 minutes (6,987 s) in all. It rebuilt the layout from
synthesis on: the flow to the GDS, the first sign-off run on the routed database, the repair round,
the views, the second sign-off run under ``--release``, the project's own checks and ``make accept``.

The first sign-off run judges the routed database before the repair round, so that the round works on
its parasitics. Its rebuilt check had nothing to compare yet, since the views are written after the
round (``there is no file build/views/acu.lef``); every other check passed. The repair round repeated
eco-3 of the first clean checkout exactly::

   worst slack max 3.40
   [INFO FLW-0911] 0 drivers of slew misses swapped to SLVT
   [INFO FLW-0912] 37 cells on setup paths swapped to SLVT
   worst slack max 12.18
   [INFO FLW-0913] no slew or capacitance misses after the swaps; the wires stay as routed

The second run, ``signoff run signoff/acu.toml -j 12 -D work=build/flow -D variant=eco --release``,
about 18 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  frozen       3 of 3 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  routing      5 of 5 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  rtl          6 of 6 items passed, 649 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       16 of 16 items passed, 456 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acu: 32 passed; not applicable: antenna, levels

(Excerpt; the other 17 checks passed as well.) Rebuilt held the views of commit b265f50, which came from
the first clean checkout's build of commit 5d8fb3e, to the ones just built: the GDS, both netlists and
the SPEF equal their committed sizes and checksums, and the Liberty figures agree. Every figure of the
run's report equals that of the second run of the first checkout's ``make signoff``, the simulation
time aside. The record check compared against ``runs/signoff.csv`` of route-6 as committed in b265f50;
the figures of a ``--record`` run on route-7 with eco-3 (SIGNOFF PASS, 31 checks) were committed after
it, in e432e6e. ``signoff/pending`` held only the project's own row ``accept``.

The release bars were run once more on the same build after its checkout moved to commit fa76473, whose
``runs/signoff.csv`` holds route-7's recorded figures (``signoff run signoff/acu.toml -j 10 -D
work=build/flow -D variant=eco --release``, 20 minutes)::

   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  faults       16 of 16 items passed, 450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acu: 32 passed; not applicable: antenna, levels

=================================  ===============================  ===============================
figure                             route-6, eco-2 (signoff-4)       route-7, eco-3 (signoff-5)
=================================  ===============================  ===============================
setup at SS / TT / FF              +11.7 / +96.5 / +128.2 ps        +10.4 / +101.8 / +141.5 ps
hold at SS / TT / FF               +15.0 / +11.6 / +4.8 ps          +11.8 / +10.6 / +3.3 ps
shift setup at SS, hold at FF      +636 ps, +4.8 ps                 +636 ps, +3.3 ps
worst slew SS / FF (limit 0.32)    0.289 / 0.293 ns, none over      0.295 / 0.286 ns, none over
router violations, DRC, LVS        0, clean, clean                  0, clean, clean
DRC stock markers (not judged)     45,047 in 16 rules               44,897 in 17 rules
power, IR drop                     95.6 mW, 0.42% (2.95 mV, VDD)    95.7 mW, 0.36% (2.55 mV, VDD)
cells placed, cell area            52,460, 7,421 um2                52,327, 7,414 um2
clock at SS: mean, port skew       287.8 ps, 17.5 ps                278.9 ps, 18.1 ps
=================================  ===============================  ===============================

DRC is the flow's KLayout deck for the kit (258 rules), run on 80 of the die's 400 windows. It found no
violation. The 44,897 markers in the 17 rule classes that stock blocks of the kit also break are counted
as stock markers and not judged by the command.

Worst endpoints
---------------

From an OpenSTA session on the run's own database and SPEF (kit Liberty of the corner, functional
constraints, propagated clock). Setup at SS, group clk::

                                        Required Actual
   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_out.entry_data[201]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1200.3 1189.9   10.4 (MET)
   u_out.entry_data[200]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1201.1 1190.0   11.0 (MET)
   u_out.entry_data[199]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1201.2 1189.7   11.5 (MET)
   u_out.entry_data[204]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1201.1 1189.5   11.6 (MET)
   u_out.m_res_tdata[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1205.0 1193.1   11.9 (MET)
   u_out.m_res_tdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1208.6 1195.5   13.1 (MET)
   u_out.entry_data[216]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1201.5 1188.4   13.1 (MET)
   u_out.m_res_tdata[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1208.0 1194.1   13.9 (MET)
   u_out.entry_data[197]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1205.6 1191.7   13.9 (MET)
   u_out.m_res_tdata[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1204.7 1190.4   14.3 (MET)

The output buffer's entry registers behind ``m_res_tready`` bound the setup group: the worst path starts
at that input, which its budget lets arrive 550 ps after the mean clock arrival. The rst_n path
(max_delay 1 ns) has +636.0 ps. The paths were not read beyond their start and end points here.

Hold at FF::

   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_front.buffer_beat[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.7  211.0    3.3 (MET)
   u_front.buffer_beat[130]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.6  211.2    3.7 (MET)
   u_front.buffer_beat[180]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.7  211.6    3.9 (MET)
   u_rowbuf_4.hold_data[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  209.9  214.7    4.8 (MET)
   u_front.buffer_beat[120]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.2  212.5    5.3 (MET)
   u_front.buffer_beat[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.2  212.5    5.3 (MET)
   u_front.buffer_beat[170]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.4  212.8    5.4 (MET)
   u_front.buffer_beat[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  207.4  212.9    5.5 (MET)
   u_fetch.stage_state[417]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  215.4  221.6    6.2 (MET)
   u_front.buffer_beat[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  201.8  208.2    6.5 (MET)

The front end's input buffer registers behind the lit port bound the hold group (the worst from
``s_lit_tdata[30]``), with shifts between scan flops among them. With the port buffers beside the pins
these input paths are shorter than on route-6, and the flow's hold repair, 15 ps past zero on its own
estimate, leaves 3.3 to 6.5 ps on the extraction. The worst hold into a fakeram at FF is +11.7 ps
(``u_vecstore.u_macro/wd_in[10]``; it bounded route-6 at +4.8 ps).

Own checks and acceptance
-------------------------

In the same ``make signoff``: ``make clock-arrivals`` read 305.3 ps and 52.5 ps of skew at SS and
205.0 ps and 40.0 ps at FF (limits 350 and 80 ps), ``make slvt-share`` 8.89% (limit 25%), ``make
scan-sim`` shifted all eight chains of the final netlist with 0 mismatches, and ``make xcheck`` passed.
``make accept`` on the committed views gave the figures of runs/accept-4.rst again, to the hundredth of
a ps (2 of 1,012 boundary checks beyond 5 ps, on ``s_dma_tdata[3]``), so ``make signoff`` ended with
exit status 2, as its recipe does when a step fails. The crop runs of the gatesim check are
runs/crop32-2.rst.

The mutant draw left survivors 13, 16 and 91 (28 of 30 caught), as in signoff-4.
