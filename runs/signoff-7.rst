Release run signoff-7 on route-9 with eco-8
===========================================

``make signoff CORES=12 SIGNOFF_ARGS=--release`` from a clean checkout of commit b366ea0, with an empty
home folder and a new build folder, 2 hours 54 minutes (10,451 s) in all. It rebuilt the layout from
synthesis on: the flow to the GDS, the first sign-off run on the routed database, the repair round
eco-8, the views, the second sign-off run under ``--release``, the project's own checks and ``make
accept``. ``make signoff`` ended with exit status 0.

The detailed router went through 18,180, 2,248, 1,673, 43, 4, 4 and 0 violations, as route-9 did in the
working build. The first sign-off run judges the routed database before the repair round and failed
slack, electrical and record on route-9's setup misses and 11 slew misses, and rebuilt because the views
are written after the round, as in signoff-6. The repair round repeated eco-8 line for line::

   [INFO FLW-0912] 411 cells on setup paths swapped to SLVT
   [INFO FLW-0916] 11 slew or capacitance misses, 56 hold endpoints under 10 ps, 7 detoured port nets
   [INFO FLW-0929] _87915_ of _46555_ copied beside its loads
   [INFO FLW-0922] 0 endpoints under 10 ps on the sign-off parasitics after the repair
   [INFO FLW-0914] 58 cells new, resized or moved, 114 nets routed again
   [INFO FLW-0918] 0 hold endpoints under 10 ps after the round

The second run, ``signoff run signoff/acu.toml -j 12 -D work=build/flow -D variant=eco --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        33 of 33 items passed, 138 s
   PASS  power        3 of 3 items passed, 436 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 657 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=76.485 period_ns=1 setup_slack_ns=0.010233 hold_slack_ns=0.009798 timed_endpoints=28556 ...
   SIGNOFF PASS acu: 32 passed; not applicable: antenna, levels

(Excerpt; the other 24 checks passed as well.) Rebuilt held the views committed in 6887237, written in
the working build, to the ones just built. Every file of the views, the GDS, both netlists and the SPEF
among them, is equal byte for byte to the working build's. Record compared against ``runs/signoff.csv``
of record-3. All 92 figures of the run's report equal record-3's, the RTL simulation time aside, so
the figures in runs/power-3.rst, the README and the integration notes hold for this run too.
``tb/pending`` was empty. The power figure is that of release 1.1's measurement: the run
``test=workload,seed=1``, the whole run, the typical corner, no ``[power]`` section.

In the same ``make signoff``, ``make checks`` passed: four-state reset, the fakeram hold simulation,
SLVT share 8.11%, scan shift through all eight chains with no fakeram clock edge in shift, and clock
arrivals of 319.1 / 60.7 ps at SS and 215.2 / 44.2 ps at FF. ``make accept`` passed with all 1,012
boundary checks within 5 ps, and its ``boundary.csv`` equals that of accept-6.

==================  ==========================  ==========================
figure              release 1.1 (signoff-6)     release 1.2 (signoff-7)
==================  ==========================  ==========================
power at TT         95.7 mW                     76.5 mW
setup at SS         +11.4 ps                    +10.2 ps
hold at FF          +9.9 ps                     +9.8 ps
insertion / skew    307.1 / 52.3 ps at SS       319.1 / 60.7 ps at SS
static IR, VDD      0.36%                       0.48%
SLVT share          8.89%                       8.11%
==================  ==========================  ==========================

The mutant draw left survivors 13, 16 and 91, as in signoff-6. Setup at SS keeps 0.2 ps over the bar
of +10 ps.
