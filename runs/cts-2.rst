Clock tree run cts-2 and global route
=====================================

The second tree replaces the stock one of cts-1 on the same placed design (place-1). ``flow/acu/clock.tcl``
builds the trunk itself: from ``clk`` at the middle of the south edge it splits into four quarters and
then into one region for each of the 34 clock gates, with the ungated registers grouped by location, and
hands only the branch nets to the tree builder (BUFx12, clock wires estimated on M5). The fakeram clock
pins are on the register tree. After the tree, ``flow/acu/eco.tcl`` balances the 263 second-level
branches against the 90th percentile of their arrivals with delay buffers, in two rounds::

   [INFO FLW-0908] clock trunk: 4 quarters, 34 regions, 263 branches, 758 sinks behind clk_free
   [INFO FLW-0909] balancing round 1: branches from 226.7 to 342.9 ps, target 330.6 ps, 172 delay buffers added
   [INFO FLW-0909] balancing round 2: branches from 298.5 to 342.9 ps, target 330.7 ps, 46 delay buffers added

Clock arrivals per register and macro clock pin (``make clock-arrivals`` on ``4_cts.odb``, one session a
corner, parasitics estimated from placement, 6,911 clock pins):

======  ===================  ==========  =====================
corner  insertion, latest    skew        limit
======  ===================  ==========  =====================
SS      327.6 ps             46.9 ps     350 ps, 80 ps
FF      215.2 ps             41.3 ps     350 ps, 80 ps
======  ===================  ==========  =====================

Both are inside the limits at both corners, against 282 to 390 ps and 108 ps of skew on the first tree.
With the HB delay cells freed for hold repair only, the repair after the tree met hold with its 15 ps
margin using 2,614 buffers, where cts-1 had stopped at the buffer limit::

   final |      72 |    2614 |            0 |    +2.1% |  15.003 |   0.000 | u_rowbuf_0.u_macro/wd_in[73]

Setup closed at +0.3 ps in the flow's own repair, with estimated parasitics.

The tree builder now makes only the branches. Each clock gate, and a BUFx8 for the ungated registers
and the fakerams, is copied once for every 25 um square holding four or more of its registers, and split
until no copy drives more than 96, which gives 263 branches: 233 clock gates (the 34 of the RTL and their
copies, all enabled by the freeze) and 30 buffers. Before, the tree builder had clustered the gates four
at a time over up to 168 um and built each gated branch from wherever placement had left the gate, so the
fetch's row gate alone spread its branch by over 100 ps. The fakerams had been hung on a leaf of the free
tree, which at FF clocked a row buffer 91 ps after the gated flop launching its address, against 50 ps of
macro hold, and that was what exhausted the hold repair of cts-1.

Global route
------------

Global routing on M2 to M7 ended with no overflow, 460,369 um of wire and 53,574 cells::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              695274        176693           25.41%             0 /  0 /  0
   M6              638769        133173           20.85%             0 /  0 /  0
   Total          4310559        640197           14.85%             0 /  0 /  0

Timed with the global-route parasitics, one corner a session, after the flow's repair, in a session of
its own on the grt-1 database whose script is not kept in the repository:

==========================  ======================  ======================
figure                      after the tree          after global route
==========================  ======================  ======================
insertion at SS             308.8 to 343.4 ps       341.9 to 393.9 ps
skew at SS                  34.6 ps                 52.0 ps
insertion at FF             189.7 to 224.7 ps       219.3 to 273.1 ps
skew at FF                  35.0 ps                 53.8 ps
setup at SS, WNS / TNS      +0.3 / 0 ps             -8.9 / -8.9 ps (one endpoint)
hold at FF, WNS             +14.6 ps                +8.7 ps
==========================  ======================  ======================

The latest register arrival at SS misses the 350 ps limit after global routing by 44 ps. ``make
clock-arrivals`` estimates the wires from the placement, and on the same database it still reads 327.6 ps
and 46.9 ps at SS, so its figure before routing is optimistic and the limit must be judged on extracted
parasitics (``CLOCK_SPEF``). The stage
through the quarter buffers grows from 88 to 127 ps and the regional stage by 19 ps, because their nets
span about 90 x 60 um with 7 to 13 pins each and the placement estimate undercounted them. The next run
shortens those trunk nets with repeaters, or routes them on a wider rule on M6 and M7. The kit's
technology LEF has no antenna rules, and ``repair_antennas`` ran 10 minutes without output, so both
antenna repairs are left out of the flow. The sign-off timing has not been run on this design.

Detailed route
--------------

Detailed routing (route-1) was started on the global-route database with seven threads. Its violations
fell from 18,878 after the 0th iteration to 2,330 and 1,727 after the next two, and the 3rd iteration
stood at 1,189 (mostly M2 end-of-line keep-out and shorts, and M3 spacing) when the run was stopped at
the end of the session, each iteration taking 16 to 25 minutes. The 4,099 HB4xp67 hold cells, whose
pins the platform otherwise keeps out of use for pin access, and the clock leaves held to M5 to M7 are
the first suspects for the slow convergence.
