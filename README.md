# Kulmbach-ACU

Kulmbach-ACU is the pulsed-IR ambient canceller of a cabin-monitoring camera chip, built as a flat hard
macro on ASAP7 at 1.0 GHz. It takes a lit IR subframe four pixels a cycle, subtracts the previous unlit
subframe after 8x8-block motion compensation, quarter-pixel interpolation and exposure scaling, removes a
running offset per lane, repairs saturated pixels from their neighbours and sends the result to the ISP
with per-pixel flags and a status packet. One instance serves three 1920x1200 cameras, so each subframe
must pass in 1 ms (2.3 Gpix/s).

![layout by unit](runs/layout_small.png)

The layout above is route-9 with its repair round eco-8, the fakerams outlined and the standard cells
coloured by unit (`make picture`; the large picture is `runs/layout.png`). It is the layout of release
1.2, which gates each fakeram's clock by its access and sizes the clock tree's leaf level for power:
the whole sign-off run on it reads 76.5 mW on the bench workload, against 95.7 mW for release 1.1 and
the goal of 80 mW. **Release 1.2 is commit b366ea0**: `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of it rebuilt this layout and its views exactly and gave SIGNOFF PASS with 32 checks and
nothing pending (signoff-7, runs/signoff-7.rst). Release 1.1 was commit f50f7df (route-7 with eco-6,
signoff-6), and release 1.0 was commit b265f50.

## Targets and results

Figures name the run that made them (records in `runs/`) and its commit. Timing is the sign-off
command's, on its own extraction, with setup judged at SS (0.63 V, 100 C) and hold at FF, in `func` and
`shift`, with 30 ps and 10 ps of uncertainty and the SDC's 5% derates. Figures that rest on the
fakerams' typical-only model are estimates. The layout is route-9 with eco-8, built from commit
3e31ddb in the working build (runs/power-3.rst), and record-3 is the whole sign-off run on it under
`--record`. The release run signoff-7 (commit b366ea0) rebuilt the same layout from a clean checkout,
and all its figures equal record-3's. Release 1.1's figures are in runs/signoff-6.rst.

| target | limit | measured | margin | run | state |
|---|---|---|---|---|---|
| clock | 1.0 GHz; setup at SS at least +10 ps, hold at FF at least +8 ps (release 1.2) | setup +10.2 ps at SS (+108.4 TT, +147.4 FF); hold +9.8 ps at FF (+33.0 SS, +18.8 TT); shift +631.4 ps and +10.2 ps | 0.2 ps setup, 1.8 ps hold | record-3, signoff-7 | met |
| power | at most 80 mW on the bench workload at TT (goal of release 1.2) | release 1.2: 76.5 mW (record-3 and signoff-7, commit b366ea0); release 1.1: 95.7 mW (record-2 and signoff-6, commit f50f7df) | 3.5 mW | record-3, signoff-7 | met |
| throughput | at least 2.3 Gpix/s | 3.743 Gpix/s on the bench workload | 63% | record-3 bench | met |
| lanes and cells | 3 to 4 lanes, about 47,000 cells | 4 lanes; 48,464 cells after synthesis, 45,178 logic cells | | record-3 | met |
| port budgets | input 400 ps (lit), 550 ps (DMA, ready); output 450 ps (results), 550 ps (readys) | counted from the mean clock arrival (286.9 ps at SS, port skew 16.8 ps of 50); slack and clocks pass | 33.2 ps port skew | record-3 | met |
| clock insertion and skew | at most 350 ps and 80 ps per flop at SS and FF | 319.1 ps and 60.7 ps at SS, 215.2 ps and 44.2 ps at FF, on the extracted SPEF | 30.9 ps, 19.3 ps | clock-arrivals on eco-8 | met |
| SLVT share | at most 25% of cells | 8.11% | 16.9 points | slvt-share on eco-8 | met |
| frozen die | at most 39,237 um2, 249.264 x 157.41 um | 249.264 x 157.41 um; pins and pin order equal to release 1.1's (`views/acu_pins.csv` and `views/acu.lef` unchanged) and unchanged from placement (frozen check) | 0 | record-3 | met |
| pin sides | lit west, results east, DMA north, clock and scan south | 272 of 272 on their side | | record-3 | met |
| routing layers | signals on M1 to M7 | signals on M2 to M7; 0 router violations; LVS clean | | eco-8, record-3 | met |
| DRC | no violation beyond a stock block's classes | the flow's KLayout deck for the kit (80 of 400 windows): 0 violations; 46,005 markers in the 16 rule classes that stock blocks also break, counted as stock markers and not judged | | record-3 | met |
| electrical | slew 0.32 ns, capacitance and fanout limits | 0 pins over; worst slew 0.276 ns at SS, 0.282 ns at FF | 38 ps | record-3 | met |
| static IR drop | at most 3% per rail | 0.48% VDD (3.39 mV), 0.52% VSS (3.65 mV), fakerams at 4 and 1.5 mW of fixed share | 2.48 points | record-3 | met (estimate) |
| scan | shift at 100 MHz, eight chains | eight chains shift through on the final netlist, and no fakeram clock pin has an edge in shift (`make scan-sim`) | | scan-sim on eco-8 | met |
| four-state reset | no unknown control output after reset | passes (`make xcheck`, in CI) | | CI | met |
| bench | self-checking, model-matched, 90% of lines and branches | 15 of 15 items; mutants 93.3% and 95% in control (survivors 13, 16, 91) | | record-3 | met |
| gate-level crop run | 32-row crop under random back-pressure at up to 50% duty, on the netlist, no pixel lost or repeated | `test=crop32`, seeds 1 and 2: 15,362 lit and 7,801 DMA beats in, 15,364 result beats out, each equal to the model's, from three random starts and all ones (runs/crop32-4.rst); 24 of 24 gatesim runs pass | | record-3 gatesim | met |
| faults | each fault of the design caught | 18 of 18 (signoff-7; also faults-3 on the working build); record-3 had 16 of 18, see Status | | signoff-7 | met |
| hand-off views | the top level accepts them | pins, outline, routing, supply joins and timing pass; all 1,012 boundary checks within 5 ps (largest 2.2 ps, `s_dma_tdata[0]`) | 2.8 ps | accept on eco-8 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release` from a clean checkout of b366ea0, 32 checks, nothing pending, rebuilt 11 of 11 (record-3 had failed on two fault scripts alone) | | signoff-7 | met |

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
| `make eco` | the repair round on the routed database, on the parasitics of a sign-off run (`ECO_PARASITICS`) |
| `make checks` | the project's own checks: scan shift, four-state reset check, the bench with a fakeram model that loses its word while its clock is stopped (`make macro-hold-sim`), SLVT share, clock arrivals |
| `make clock-power` | the clock-stage power estimate by group at TT, every pin below a clock gate at that gate's duty in the bench workload (`POWER_ODB`, `POWER_SPEF`) |
| `make signoff` | the whole sign-off from a clean checkout, outside CI (about two hours): flow, first sign-off run, repair round, views, second run, own checks, acceptance; `SIGNOFF_ARGS=--release` |
| `make views` | the hand-off views from the final database: GDS, LEF, netlists, SPEF, late and early SS and FF Liberty, SDC, insertion figures, pin order and supply straps |
| `make views-commit` | copies the hand-off set into `views/`, with the sizes and checksums of the GDS, netlists and SPEF |
| `make accept` | the top level's acceptance of the committed views: pins, outline, a test top's routing and grid, boundary timing against flat timing |
| `make picture` | the layout picture by unit, large and small |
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
| `views/` | the committed hand-off views, generated by `make views-commit` |
| `accept/` | the top level's acceptance run |
| `tests/faults/` | the faults of the sign-off configuration, as patches and scripts |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Status

RTL: the RTL was frozen at commit 75b9334. Release 1.2 changes it once, for the power report of release
1.1 (commit 0ad030d): each memory wrapper clocks its fakeram through `acu_clock_gate`, enabled by the
access and closed in shift, so an idle fakeram sees no clock edge. Review findings P1 to P5 on that
change are in `doc/design_review.rst` with the run or test that covers each.

The layout is route-9 with the repair round eco-8 (runs/power-3.rst). Two levers took the power from
95.7 mW to 76.5 mW: the fakeram gates (16.4 mW, runs/power-1.rst) and BUFx6f leaf buffers in place of
BUFx12 (2.6 mW, runs/power-2.rst). The clock stage's candidates are in runs/cts-4.rst, judged on
insertion, skew, the fakerams' lead, the port registers, the freeze net, hold cells and a power
estimate at the workload's gate duties (`make clock-power`). A first layout with BUFx3 leaves (route-8)
put the flop skew at 76.8 ps of the 80 ps bar and moved the scan pins with its placement, so the south
pins are now placed at release 1.1's positions, and each quarter's fakeram gates hang on a trunk
buffer of their own. The repair round now copies a constant net's driver beside its loads (the fakeram
gates' shared inverter of `scan_en`, 1.03 ns of slew on route-8), repairs slew at 10% margins instead
of the global-route stage's 35%, and swaps cells to SLVT on paths under 20 ps.

record-3, the whole sign-off run on that layout, passed 30 checks and failed only faults, on two
faults whose scripts did not fit this build: `clock_late_branch` named `clk_region_34`, which a tree
of 34 regions lacks, and `s3_turned_macro` planted the turned macro in the build it was given while its
floorplan check read the default build. Both are fixed (the late-branch fault takes the region buffer
with the most loads, and `make check-floorplan` reads `FLOW_WORK`), and `signoff run --only faults` on
the same build then passed 18 of 18 (faults-3). `runs/signoff.csv` holds record-3's
figures. `make checks` and `make accept` passed on eco-8.

The release run signoff-7, `make signoff CORES=12 SIGNOFF_ARGS=--release` from a clean checkout of
commit b366ea0 with an empty home folder, took 2 h 54 min and ended with exit status 0. It rebuilt
route-9 and eco-8 line for line, and its views, GDS, netlists and SPEF are equal byte for byte to the
committed views and the working build. The second sign-off run gave SIGNOFF PASS with 32 checks
(faults 18 of 18, record 17 of 17), and `make checks` and `make accept` passed in the same run.
Release 1.1 stays buildable from its commit f50f7df.

Open:
- Setup at SS is +10.2 ps against the bar of +10 ps. The round's swaps stop at +10.28 ps on a lane
  path (`u_front.ops_ratio[5]` to `g_lane[3].u_lane.p3_smallest_low[18]`).
- Static IR drop rose from 0.36% to 0.48% on VDD (0.52% on VSS) although the power fell, while the
  average drop fell. The worst point of both rails is the trunk buffer `clk_quarter_10` (BUFx24), which
  the clock stage now places 7.5 um further east, on the last sites of a row that ends at a fakeram.
  It is 2.5 points inside the bar, and the buffer was not moved.
- In simulation the kit's fakeram keeps its word while its clock is stopped, so the bench no longer
  depends on the wrappers' hold register. `make macro-hold-sim` runs the bench with a fakeram model
  that loses its word, and fault `r2_hold_bypassed` is caught only by it.

The block is flat, so the flat timing across a hierarchy that the requirements ask of hierarchical
designs does not apply. The project's own checks are `make scan-sim`, `make xcheck`, `make macro-hold-sim`,
`make slvt-share`, `make clock-arrivals`, `make accept` and the floorplan check in `make ci-place`;
each was seen to fail once on a bad input, and each but accept has a fault entry. `make clock-power` is
an estimate for the clock stage, and it fails on a missing or incomplete duty file.

The locked limits plan 94,000 cells (`cells` in `signoff/acu.limits.toml`), twice the 47,000 that the
requirements estimate; the design is sized against the requirements' figure.
