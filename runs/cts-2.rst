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

Setup closed at +0.27 ps in the flow's own repair, with estimated parasitics.

Global route
------------

Global routing on M2 to M7 ended with no overflow, 460,369 um of wire and 53,574 cells::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              695274        176693           25.41%             0 /  0 /  0
   M6              638769        133173           20.85%             0 /  0 /  0
   Total          4310559        640197           14.85%             0 /  0 /  0

The repair after global routing left setup at +0.79 ps and hold at +15.0 ps (252 more hold buffers).
The kit's technology LEF has no antenna rules, and ``repair_antennas`` ran 10 minutes without output, so
both antenna repairs are left out of the flow. These figures are the flow's own, from estimated or
global-route parasitics, and the sign-off timing has not been run on this design.
