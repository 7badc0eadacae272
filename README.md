# Kulmbach-ACU

Kulmbach-ACU is the pulsed-IR ambient canceller of a cabin-monitoring camera chip, built as a flat hard
macro on ASAP7 at 1.0 GHz. It takes a lit IR subframe four pixels a cycle, subtracts the previous unlit
subframe after 8x8-block motion compensation, quarter-pixel interpolation and exposure scaling, removes a
running offset per lane, repairs saturated pixels from their neighbours and sends the result to the ISP
with per-pixel flags and a status packet. One instance serves three 1920x1200 cameras, so each subframe
must pass in 1 ms (2.3 Gpix/s).

![placed layout](runs/place.png)

The block is **not signed off**. It has been placed and globally routed without overflow, and its clock
tree meets the skew target, but after global routing the latest register is clocked 44 ps past the
350 ps insertion limit at SS. Detailed routing, the GDS and the whole sign-off run are the next
work (see Status).

## Targets and results

Figures name the run that made them (records in `runs/`) and its commit. Placement figures are at SS,
0.63 V, 100 C with ideal clocks and placement parasitics, so they are not sign-off figures.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | setup WNS +46.7 ps, TNS 0 after placement; -8.9 ps on one endpoint after global routing | place-1, grt-1 | open |
| hold | met at FF | +14.6 ps after the tree, +8.7 ps after global routing (flow's own timing) | cts-2, grt-1, ac15dd7 | met in the flow, open at sign-off |
| throughput | at least 2.3 Gpix/s | 3.743 Gpix/s on the bench workload (2 x 48 rows, prefill included); 3.95 Gpix/s computed for a full 1200-row subframe at 485 cycles a row | bench test=workload, 644ba26 | met |
| lanes and cells | 3 to 4 lanes, about 47,000 cells | 4 lanes; 48,319 cells after synthesis, 47,017 placed | trial-synthesis, place-1 | met |
| port budgets | input 400 ps (lit), 550 ps (DMA, ready); output 450 ps (results), 550 ps (readys) | in the SDC from the mean clock arrival; worst input path +46.7 ps | place-1, early sign-off | met at placement |
| clock insertion and skew | at most 350 ps and 80 ps at SS and FF, per flop | after the tree 327.6 ps and 46.9 ps at SS, 215.2 ps and 41.3 ps at FF (`make clock-arrivals`); after global routing 393.9 ps and 52.0 ps at SS, 273.1 ps and 53.8 ps at FF | cts-2, grt-1, ac15dd7 | insertion at SS open |
| SLVT share | at most 25% of cells | 9.2% | place-1 | met at placement |
| floorplan | 1.6:1, 53% at the start | 1.600:1, 52.99% after the scan swap | place-1 | met |
| pin sides | lit west, results east, DMA north, clock and scan south | 272 of 272 on their side | place-1 | met |
| routing layers | signals on M1 to M7 | global route on M2 to M7 with no overflow; detailed routing stopped at 1,189 violations in its 3rd iteration | grt-1, route-1 | open |
| static IR drop | at most 3% per rail | 2.28% (flow's own estimate after placement, fakerams at 4 and 1.5 mW) | place-1 | estimate only |
| scan | shift at 100 MHz, eight chains | eight chains of 862 to 863 flops; each shifts its pattern with the right inversion (`make scan-sim`) | place-1, 28485f2 | met on the placed netlist |
| bench | self-checking, model-matched | 12 of 12 runs pass; lines 98.4% and branches 98.1% covered; mutants 28 of 30 and 18 of 20 caught | signoff function checks in CI, ac15dd7 | met |
| gate-level crop run | 32-row crop under random back-pressure on the netlist | passes on the synthesized and the placed netlist, from three random starts and all ones (sign-off gatesim, 24 of 24) | gatesim-place, 28485f2 | met on the placed netlist, to repeat on the routed one |
| sign-off | SIGNOFF PASS | not run beyond the function and early checks | | open |

## Building and testing

The test command, which CI runs from a clean checkout, is

    make test

It runs the model's tests, the sign-off command's function checks on the sources (`signoff run
signoff/acu.toml --only lock,design,bench,coverage,mutants`), the flow through placement with the early
sign-off checks and the floorplan check (`make ci-place`), the four-state reset check and the scan shift
simulation. Other targets:

| target | what it does |
|---|---|
| `make bench` | the bench alone through the sign-off command |
| `make cases` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages; each stage reruns when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, to the GDS |
| `make checks` | the project's own checks: scan shift, four-state reset check, SLVT share, clock arrivals |
| `make signoff` | the whole sign-off from a clean checkout, outside CI (hours) |
| `make lanes3` | model-matched runs of the top built with three lanes |

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, and Python 3.11 with pytest, which `.ci/run` installs.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`), the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file, top `acu` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | bench cases generated by the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the flow: setup, floorplan, grid, pins, scan, clock and ECO scripts, driven by make |
| `checks/` | the project's own checks beside the sign-off command |
| `sim/` | the clock-gate model for local simulation and the three-lane runs |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

Closed: the specification and its review table, the reference model and its cases, the RTL of every
unit at full size, the self-checking bench with coverage and mutants, the trial synthesis at three and
four lanes, the constraints of both modes, and the flow through placement on the designed floorplan,
within 5% of the period at SS.

Also done, ahead of the first full pass: a clock tree of the project's own trunk and balanced branches
(within both limits at the tree stage, past the insertion limit at SS after global routing), global
routing without overflow, the gate-level runs on the
synthesized and placed netlists, the scan shift simulation through all eight chains, and the
four-state check of the control outputs after reset.

Open: detailed routing, the GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC), the whole
sign-off run with its timing on extracted parasitics, and RTL freeze. `signoff/pending` lists each item
that the whole run cannot pass yet, with its figure. The block is flat,
so the flat timing across a hierarchy that the requirements ask of hierarchical designs does not apply.

The locked limits plan 94,000 cells (`cells` in `signoff/acu.limits.toml`), twice the 47,000 that the
requirements estimate; the design is sized against the requirements' figure.
