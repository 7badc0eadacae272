Repair round eco-6 on route-7 (kept)
====================================

eco-6 is the repair round of commit f50f7df. It applies the flow change of eco-5 (runs/eco-5.rst,
``runs/eco-5.patch``: the tree's non-default rules off before the router, and a second session with
the stopping pin's net rerouted when the router stops on DRT-1231) and adds two fixes, one for the
hold figure that sign-off read lower than the round, one for the acceptance miss on
``s_dma_tdata[3]``. It ran as ``make eco`` in the working build, on the route-7 database and the
sign-off parasitics of the release run of commit b265f50 (the base stages are unchanged, so that
database is the one a clean checkout builds), 47 minutes on four threads for both sessions, the report
and the GDS.

The hold figure
---------------

In eco-5 the round's own timing put every hold endpoint over 10 ps, and sign-off read the three
endpoints behind ``s_lit_tdata[30]`` at +4.1 to +4.6 ps with no delay cell on their paths. The round
reads the constraints with both corners loaded, and the input delays count from a reference pin chosen
for the mean clock arrival, so that was measured first, in sessions of their own on route-7 and the
release run's parasitics:

=======================  ========================  ========================
session                  reference pin at FF       ``buffer_beat[30]`` hold
=======================  ========================  ========================
FF alone, as sign-off    182.55 ps (mean 182.55)   +3.30 ps
SS and FF, as the round  182.39 ps                 +4.35 ps
=======================  ========================  ========================

The two sessions differ by 1.05 ps on this endpoint, and the reference pin accounts for 0.2 ps of it,
so neither explains the 6 ps of eco-5. A third session
printed the path before and after ``repair_timing -hold -hold_margin 10``::

   before:  10.92   20.67   17.53  187.28 v input182/Y (BUFx4_ASAP7_75t_L)
                    33.29    8.23  195.51 v _73295_/A1 (AO21x1_ASAP7_75t_L)
                                     4.35   slack (MET)
   after:   17.02   28.38   19.22  188.98 v input182/Y (BUFx4_ASAP7_75t_L)
                    45.38   11.41  200.39 v _73295_/A1 (AO21x1_ASAP7_75t_L)
                                    11.06   slack (MET)

No cell was added on that net: the resizer had tried it, replaced its extracted wire (10.9 fF) by its
own estimate (17.0 fF), and kept the estimate when it undid the try. Reading the SPEF again restored
+4.35 ps, with an STA-1651 warning for each pin that a new delay cell had taken off its net. A second
``repair_timing`` call after that read found the same endpoints mended at once, with no cell added, so
a loop of repair and reading does not help.

The round now reads the sign-off parasitics again after ``repair_timing -hold``, lists the endpoints
still under 10 ps, and puts one HB1xp67 at the pin of each whose setup slack at SS leaves 40 ps
(``insert_buffer -load_pins``)::

   [INFO FLW-0922] 6 endpoints under 10 ps on the sign-off parasitics after the repair
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[30]$_DFFE_PP_/D: hold 4.35 ps, setup 180.84 ps
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[130]$_DFFE_PP_/D: hold 4.70 ps, setup 186.14 ps
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[180]$_DFFE_PP_/D: hold 4.95 ps, setup 164.73 ps
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[15]$_DFFE_PP_/D: hold 9.62 ps, setup 186.48 ps
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[108]$_DFFE_PP_/D: hold 9.82 ps, setup 210.38 ps
   [INFO FLW-0925] hold endpoint u_front.buffer_beat[109]$_DFFE_PP_/D: hold 9.98 ps, setup 184.36 ps
   [INFO FLW-0927] 6 delay cells at endpoints; 0 endpoints under 10 ps

In a probe session with the SPEF read once more after the insertion, ``buffer_beat[30]`` read +15.0 ps
of hold and +156.7 ps of setup, and no endpoint lay under 10 ps.

The acceptance miss
-------------------

``s_dma_tdata[3]``'s pin lies at (45.60, 157.33) um, over the fakeram ``u_rowbuf_1`` (41.28 to 58.00 um
in x, top edge at 155.23 um). Its wire, read from the route-7 database, runs down on M5 over the
fakeram to y = 129.8 um, east on M6 past the fakeram's edge to x = 58.38 um, and back up 21 um on M5
to the port buffer ``input88`` at (63.83, 152.28). Over the fakeram M1 to M4 are blocked, M6 is the
only horizontal layer, and over the fakeram east of the DMA pins the M6 wire per 2 um band of height
(x = 46 to 58 um) came to 72 to 172 um between y = 120 and 157 um, against about 180 um for the 15
tracks of a band. The
other DMA nets had taken the upper tracks, so a reroute (eco-4) found the same way.

The round now moves the buffer of each detoured port net whose pin lies over a macro to the first
point of its routed wire outside the macro's shadow (its box drawn out to the die edge nearest the
pin), where the legalizer takes it to the nearest free site::

   [INFO FLW-0924] port buffer input28 of s_dma_tdata[100] moved from (62.42, 154.17) to (59.29, 147.98), where its wire leaves the shadow of u_rowbuf_1.u_macro
   [INFO FLW-0924] port buffer input61 of s_dma_tdata[15] moved from (61.07, 152.01) to (58.48, 138.38), where its wire leaves the shadow of u_rowbuf_1.u_macro
   [INFO FLW-0924] port buffer input88 of s_dma_tdata[3] moved from (63.83, 152.28) to (58.38, 129.81), where its wire leaves the shadow of u_rowbuf_1.u_macro
   ...
   [INFO FLW-0919] port net s_dma_tdata[100] routed again: 17.7 um of wire, 23.7 um before
   [INFO FLW-0919] port net s_dma_tdata[15] routed again: 33.7 um of wire, 47.4 um before
   [INFO FLW-0919] port net s_dma_tdata[3] routed again: 43.6 um of wire, 69.4 um before

In the SPEF of ``make views`` the port net of ``s_dma_tdata[3]`` now carries 5.65 fF (12.6 fF before),
against 4.56 and 4.05 fF for its neighbours ``[2]`` and ``[4]``.

The route
---------

The round added 20 delay cells (14 by ``repair_timing``, 6 at endpoints), moved 3 port buffers and
routed 46 nets again::

   [INFO FLW-0914] 23 cells new, resized or moved, 46 nets routed again
   [INFO FLW-0920] non-default rules taken off 555 nets

Its first session stopped on DRT-1231 at ``u_repair.centre_sum[65]$_DFFE_PP_/SE``, as in eco-4 and
eco-5, and wrote out ``scan_en_tree_0_152_net``; the second session routed with that net's wires
destroyed too, through 196, 8, 1 and 0 violations. Its own timing at the end, with estimates on the
changed nets, read ``worst slack max 12.18`` and ``worst slack min 10.02``.

Sign-off
--------

``make views`` on the round's database, ``make views-commit``, then ``signoff run signoff/acu.toml -j
10 -D work=build/flow -D variant=eco --record`` in the working tree of commit f50f7df (23 minutes; the
commit changed two comments in the flow after it)::

   SIGNOFF PASS acu: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a recording run; the figures went into ``runs/signoff.csv`` of
commit f50f7df.

==================================  ==================  ==================  ==================
figure (sign-off)                   route-7 with eco-3  eco-5 (probe)       eco-6
==================================  ==================  ==================  ==================
setup at SS / TT / FF, ``func``     +10.4 / +101.8 /    +9.9 ps at SS       +11.4 / +101.3 /
                                    +141.5 ps                               +143.4 ps
hold at SS / TT / FF                +11.8 / +10.6 /     +4.1 ps at FF       +21.5 / +17.2 /
                                    +3.3 ps                                 +9.9 ps
shift setup at SS, hold at FF       +636.0, +3.3 ps                         +635.2, +9.9 ps
worst slew SS / FF (limit 0.32)     0.295 / 0.286 ns                        0.295 / 0.286 ns
router violations, DRC              0, 0                0, 0                0, 0
stock DRC markers (not judged)      44,897              44,910              44,907
IR drop, VDD                        0.36%               0.36%               0.36% (2.55 mV)
power                               95.7 mW                                 95.7 mW
placed cells, cell area             52,327, 7,414 um2   52,341, 7,416 um2   52,347, 7,416 um2
clock at SS: mean, port skew        278.9, 18.1 ps                          280.6, 17.7 ps
``make clock-arrivals`` SS          305.3 / 52.5 ps     305.7 / 52.3 ps     307.1 / 52.3 ps
``make clock-arrivals`` FF          205.0 / 40.0 ps     205.5 / 40.0 ps     206.6 / 39.9 ps
SLVT share                          8.89%               8.89%               8.89%
``make accept``, checks over 5 ps   2                   1                   0 (largest 2.1 ps)
==================================  ==================  ==================  ==================

Blank cells of eco-5 were not read in its record. The clock arrivals rose by 1.6 to 1.8 ps at every
sink. The round's router did not touch the tree: the 1,583 clock nets have the same wire points in the
two databases, and only their rule markers are gone. In the sign-off extraction 158 clock nets read
more capacitance, the root net ``clk_root_clk`` 40.7 fF against 39.2 fF, which points to signal wires
that the router moved beside them while it cleared its markers. Those wires were not listed. ``make checks`` (four-state reset, SLVT share, scan
shift through all eight chains, clock arrivals) passed on eco-6; ``make accept`` on its committed views
passed (runs/accept-5.rst).

Worst endpoints
---------------

From OpenSTA sessions on the round's database and the run's own SPEF, one corner a session
(functional constraints, propagated clock). Setup at SS, group clk::

   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_out.entry_data[201]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1202.8 1191.5   11.4 (MET)
   u_out.entry_data[200]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1203.6 1191.6   12.1 (MET)
   u_out.entry_data[199]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1203.7 1191.3   12.5 (MET)
   u_out.entry_data[204]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1203.6 1191.0   12.6 (MET)
   u_out.m_res_tdata[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1207.5 1194.5   13.0 (MET)
   u_out.entry_data[216]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1204.1 1189.9   14.1 (MET)
   u_out.m_res_tdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1211.4 1197.0   14.4 (MET)
   u_out.entry_data[197]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1208.4 1193.2   15.2 (MET)
   u_out.m_res_tdata[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1210.8 1195.4   15.3 (MET)
   u_out.m_res_tdata[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1207.3 1191.8   15.5 (MET)

As on eco-3, the output buffer's registers behind ``m_res_tready`` bound the setup group: the worst
path starts at that input, 550 ps after the mean clock arrival by its budget, and passes two buffers of
the flow's placement repair that drive about 41 fF each.

Hold at FF::

   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_out.entry_data[164]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  206.8  216.7    9.9 (MET)
   u_out.entry_data[235]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  210.3  220.4   10.1 (MET)
   u_front.buffer_beat[158]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  201.5  212.3   10.8 (MET)
   u_repair.divide_state[367]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  213.5  224.4   10.9 (MET)
   u_front.buffer_beat[80]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  202.1  213.5   11.3 (MET)
   u_out.beat_data[37]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  214.3  225.6   11.3 (MET)
   u_fetch.first1[91]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  206.0  217.3   11.3 (MET)
   u_fetch.select_lit[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  196.7  208.0   11.4 (MET)
   u_front.buffer_beat[159]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  201.9  213.3   11.4 (MET)
   u_front.buffer_beat[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  201.5  212.9   11.4 (MET)

The hold group is now bounded by the round's own margin of 10 ps: the worst, a scan shift from
``u_front.ops_height[0]`` into ``u_out.entry_data[164]/SI``, is the endpoint that the repair left at
+10.02 ps on its own estimate. The lit input registers follow from +10.8 ps.

Not done
--------

Only the DMA port nets whose wire exceeded 1.5 times its span plus 5 um were handled; the other DMA
nets over ``u_rowbuf_1`` keep their ways (all within 2.1 ps in ``make accept``). The cause of the
resizer's kept estimate was found by its effect on one net; which other nets it touched was not listed.
The DRT-1231 stop at the same scan_en pin is still handled by the second session, and its cause inside
the router is not known.
