Layout of release 1.3: route-10 with eco-9, record-4
====================================================

The tracker's rounding (tracker-1, commit f2de6cf) changes the netlist, so the block was laid out again
from synthesis. The build was made from a clean checkout of commit f2de6cf in a new build folder, with
the flow's own thread counts: synthesis, floorplan and placement at 8 threads, the clock stage cts-6,
global routing grt-10, detailed routing route-10 at 10 threads, the first sign-off run on route-10
(``--only parasitics,slack,electrical``), and the repair round eco-9 (``make eco`` at 4 threads) on its
parasitics. These are the steps of ``make signoff``, run one by one so that the views could be
committed before the second sign-off run. No flow file changed, so the floorplan, the pins, the clock
script and the repair round are release 1.2's.

Flow
----

Synthesis gave 48,116 cells (release 1.2: 48,464). The clock stage built the same trunk of four
quarters and 34 regions, and its repair ended at +7.1 ps of setup on the placement estimate with 2,080
hold cells. Global routing had no overflow (M2 25.3%, M3 21.3%, M6 20.6% used) and its repair ended at
+3.3 ps of setup (grt-9: +0.3 ps). The detailed router went through 18,338, 2,501, 1,830, 57, 10, 10, 5
and 0 violations in 2 h 8 min (route-9: 18,180 to 0 in seven iterations).

The first sign-off run read route-10 at -1.0 ps of setup at SS (``m_res_tready`` to
``u_out.entry_last[0]``, 3 endpoints), -4.0 ps of hold at FF (``u_front.grp_valid`` to
``u_fetch.issue_valid``, 2 endpoints), and 12 slew misses at SS on the net of the fakeram gates' shared
inverter of ``scan_en``, as on route-9 (-11.1 ps, -6.9 ps and 11 misses there).

Repair round eco-9
------------------

From the round's log::

   [INFO FLW-0911] 2 drivers of slew misses swapped to SLVT
   [INFO FLW-0912] 269 cells on setup paths swapped to SLVT
   worst slack max 12.97
   [INFO FLW-0916] 11 slew or capacitance misses, 96 hold endpoints under 10 ps, 6 detoured port nets
   [INFO FLW-0929] _87218_ of _46204_ copied beside its loads
   [INFO RSZ-0032] Inserted 69 hold buffers.
   [INFO FLW-0922] 0 endpoints under 10 ps on the sign-off parasitics after the repair
   [INFO FLW-0914] 85 cells new, resized or moved, 165 nets routed again
   worst slack min 10.01
   [INFO FLW-0918] 0 hold endpoints under 10 ps after the round

The router ended with no violation in its first session (280, 13, 7, 2, 2, 0), in 66 minutes for the
whole round. The six detoured port nets are ``s_dma_tdata`` bits over ``u_rowbuf_1``. Their buffers moved
to where the wires leave the macro's shadow, and the nets went from 34.0 to 48.9 um of wire to 20.0 to
31.1 um.

record-4 and the checks
-----------------------

record-4 is ``signoff run --record`` on eco-9, with the views of eco-9 committed (commit 9134de2). It
passed every check and wrote its figures to ``runs/signoff.csv``.

==========================================  ===============  ===============
figure                                      1.2 (record-3)   1.3 (record-4)
==========================================  ===============  ===============
setup at SS, func (bar +10 ps)              +10.2 ps         +13.1 ps
hold at FF, func (bar +8 ps)                +9.8 ps          +10.0 ps
setup / hold, shift                         +631.4 / +10.2   +622.5 / +10.2
power at TT, bench workload (goal 80 mW)    76.5 mW          76.3 mW
insertion SS / FF, per flop (limit 350)     319.1 / 215.2    334.8 / 235.0
flop skew SS / FF (limit 80)                60.7 / 44.2      79.1 / 64.0
fakerams, late arrival SS                   221.4 to 232.4   217.8 to 257.4
static IR, VDD / VSS (limit 3%)             0.48% / 0.52%    0.36% / 0.35%
worst slew SS / FF (limit 0.32 ns)          0.276 / 0.282    0.290 / 0.279
SLVT share (limit 25%)                      8.11%            10.17%
acceptance, largest boundary difference     2.2 ps           1.7 ps
==========================================  ===============  ===============

Insertion and skew are ``make clock-arrivals`` on ``views/acu.spef``. The worst setup path at SS is
again ``u_front.ops_ratio[5]`` to ``g_lane[3].u_lane.p3_smallest_low[18]``, now at +13.1 ps, since the
round's swaps reached +12.97 ps on their own estimate. The worst hold at FF is into the fakeram
``u_vecstore`` from ``u_strip.vs_wr_data[9]`` (+10.0 ps). The latest flop clock arrival at SS is at
``u_front.buffer_beat[44]`` (334.8 ps), and the flop skew at SS is 79.1 ps, 0.9 ps inside its bar. That
rise from 60.7 ps was not investigated. The power by group (``checks/power_groups.py``) was not summed,
since it needs ``make clock-power`` on this database, which was not run. The sign-off's instances draw
38.77 mW, against 38.99 mW on record-3, and the fakerams' fixed share adds 37.5 mW.

On eco-9, ``make checks`` passed (four-state check, ``make macro-hold-sim``, SLVT 10.17%, scan shift of
all eight chains with 0 fakeram clock edges in shift, clock arrivals), and ``make accept`` on the committed views passed (accept-7): 1,012
of 1,012 boundary checks within 5 ps, the largest 1.71 ps on ``s_dma_tdata[22]`` (hold at SS).
