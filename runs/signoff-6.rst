Release run signoff-6 on route-7 with eco-6
===========================================

``make signoff CORES=12 SIGNOFF_ARGS=--release`` from a clean checkout of commit f50f7df, with an empty
home folder and a new build folder, 2 hours 46 minutes (9,952 s) in all. It rebuilt the layout from
synthesis on: the flow to the GDS, the first sign-off run on the routed database, the repair round
eco-6, the views, the second sign-off run under ``--release``, the project's own checks and ``make
accept``. ``make signoff`` ended with exit status 0.

The first sign-off run judges the routed database before the repair round, so that the round works on
its parasitics. Its rebuilt check failed, as in signoff-5, because the views are written after the
round; every other check passed. The repair round repeated eco-6 of the working build line for line,
its first router session stopping on DRT-1231 and the second routing through 196, 8, 1 and 0
violations::

   [INFO FLW-0927] 6 delay cells at endpoints; 0 endpoints under 10 ps
   [INFO FLW-0914] 23 cells new, resized or moved, 46 nets routed again
   [INFO FLW-0918] 0 hold endpoints under 10 ps after the round
   [INFO FLW-0919] port net s_dma_tdata[3] routed again: 43.6 um of wire, 69.4 um before

The second run, ``signoff run signoff/acu.toml -j 12 -D work=build/flow -D variant=eco --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  routing      5 of 5 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  drc          3 of 3 items passed, 540 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  faults       16 of 16 items passed, 458 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acu: 32 passed; not applicable: antenna, levels

(Excerpt; the other 21 checks passed as well.) Rebuilt held the views committed in f50f7df, written in
the working build, to the ones just built, and the netlist and SPEF of the two builds are equal byte
for byte. Record compared against ``runs/signoff.csv`` of record-2. Every figure of the run's report
equals record-2's, the RTL simulation time aside, so the figures in runs/eco-6.rst, the README and
the integration notes hold for this run too. ``signoff/pending`` was empty.

In the same ``make signoff``, ``make checks`` passed (four-state reset, SLVT share 8.89%, scan shift
through all eight chains, clock arrivals 307.1 / 52.3 ps at SS and 206.6 / 39.9 ps at FF), and ``make
accept`` passed with the figures of runs/accept-5.rst (all 1,012 boundary checks within 5 ps).

The mutant draw left survivors 13, 16 and 91, as in signoff-5.
