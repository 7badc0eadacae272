Repair round eco-5 on route-7 (probe, not kept)
===============================================

eco-5 follows eco-4 (runs/eco-4.rst) with two changes, and it was the first repair round with new cells
to end in a clean route. It ran as ``make eco`` in a build of its own, on the route-7 database and
sign-off parasitics of the release run (clean checkout of commit b265f50). Its change to the flow is
kept as ``runs/eco-5.patch`` against commit 5a0ae95 and is not applied, so the layout, the views and
release 1.0 stay those of route-7 with eco-3.

Changes from eco-4
------------------

In eco-4 the router's first pass stopped on DRT-1231 at ``u_repair.centre_sum[65]/SE``, and the second
call in the same session kept the 1,318 markers that the stopped pass had reached, to the end. Two
probes, each with the same repairs as eco-4, sorted out the causes:

============================  ==========================================  ============================
probe                         change                                      router
============================  ==========================================  ============================
non-default rules off         tree rules taken off the 555 clock nets     first pass 145 markers, then
                              before the router, second call in the       DRT-1231 on the same pin; the
                              same session as in eco-4                    second call stuck at 145
rules kept, new session       ``scan_en_tree_0_152_net`` rerouted from    no stop; 1,580 and then 1,379
                              the start                                   markers (stopped by hand)
eco-5                         both                                        197, 11, 5, 4, 4, 0
============================  ==========================================  ============================

The markers that stay are therefore the stopped pass's own. With the tree's rules kept, about 1,200
more remained after two iterations (in eco-4 they stayed to iteration 64). The patch takes the rules off before the router runs
(clock nets that keep their wires keep the spacing they were routed with). It also lets the round write
out the net of a pin that stops the router and run once more in a new session with that net rerouted.
The round runs on four threads (``FLOW_ECO_CORES``), at which eco-5 was routed.

Results
-------

The round found the same 28 hold endpoints under 10 ps and 3 detoured port nets as eco-4, added 14
delay cells and routed 32 nets again (the 31 of eco-4 and the scan_en leaf net)::

   [INFO FLW-0914] 14 cells new or resized, 32 nets routed again
   [INFO FLW-0920] non-default rules taken off 555 nets
   [INFO FLW-0918] 0 hold endpoints under 10 ps after the round
   [INFO FLW-0919] port net s_dma_tdata[3] routed again: 69.1 um of wire, 69.4 um before

The router took 21 minutes on four threads. A sign-off run (``signoff run signoff/acu.toml -D
variant=eco``, without ``--release``, with the views of eco-5 committed in that build) then gave::

   SIGNOFF PASS acu: 31 passed; not applicable: lock, antenna, levels

The lock check was not applicable there because that build's checkout had no locked limits beside it.

==================================  ==================  ==================
figure (sign-off)                   route-7 with eco-3  eco-5
==================================  ==================  ==================
setup at SS, ``func``               +10.4 ps            +9.9 ps
hold at FF, ``func`` and ``shift``  +3.3 ps             +4.1 ps
router and DRC violations           0                   0
stock DRC markers                   44,897              44,910
IR drop, VDD                        0.36%               0.36%
placed cells                        52,327              52,341
clock arrivals at SS (``make``      305.3 / 52.5 ps     305.7 / 52.3 ps
clock-arrivals), latest / skew
``make accept``, checks over 5 ps   2                   1 (SS setup, -5.67 ps)
==================================  ==================  ==================

``make checks`` (scan shift, four-state reset, SLVT share 8.89%, clock arrivals) passed on eco-5.

The round's own timing put every hold endpoint at +10.02 ps or more. Sign-off reads the three endpoints
behind ``s_lit_tdata[30]`` (``u_front.buffer_beat[30]``, ``[130]`` and ``[180]``) at +4.1 to +4.6 ps
with no delay cell on their paths, and every other endpoint at +9.2 ps or more. The cause of that
difference was not found. The round reads the constraints with both corners loaded, and the input
delays count from a reference pin chosen for the mean clock arrival, so the first place to look is
that reference pin at FF.

``s_dma_tdata[3]`` kept its detour. Its hold difference at SS fell from +5.06 to +4.96 ps, inside the
bound, while its setup difference stayed over it (-5.78 to -5.67 ps, the model pessimistic).

Not done
--------

The patch was not applied. Its layout would need a release run with its views, and the gain (+0.8 ps
of hold, one acceptance check) did not justify that in this pass.

The patched flow was also run as ``make eco`` on the same database in a second build. Its first
session stopped on DRT-1231 at the same pin and wrote out ``scan_en_tree_0_152_net``, and the second
session routed to 0 violations through the same counts (197, 11, 5, 4, 4, 0). Its final netlist
equals eco-5's, and so do its DEF and SPEF apart from their date lines. The GDS files differ and were not
compared beyond their checksums (the views clear the writer's dates, the flow's GDS does not). No
sign-off run judged this second build.
