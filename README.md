# Kulmbach-ACU

Kulmbach-ACU is the pulsed-IR ambient canceller of a cabin-monitoring camera chip, built as a flat hard
macro on ASAP7 at 1.0 GHz. It takes a lit IR subframe four pixels a cycle, subtracts the previous unlit
subframe after 8x8-block motion compensation, quarter-pixel interpolation and exposure scaling, removes a
running offset per lane, repairs saturated pixels from their neighbours and sends the result to the ISP
with per-pixel flags and a status packet. One instance serves three 1920x1200 cameras, so each subframe
must pass in 1 ms (2.3 Gpix/s).

![layout by unit](runs/layout_small.png)

The layout above is route-10 with its repair round eco-9, the fakerams outlined and the standard cells
coloured by unit (`make picture`; the large picture is `runs/layout.png`). It is the layout of release
1.3, whose offset tracker rounds its update half up as the requirements ask of every mean (tracker-1).
Each fakeram's clock is gated by its access and the clock tree's leaf level is sized for power, as in
release 1.2. **Release 1.3 is commit 531025e**: the flow from a clean checkout gave this layout, and the
whole sign-off run on it under `--release`, with the committed views, gave SIGNOFF PASS with 32 checks
and nothing pending (signoff-8, runs/signoff-8.rst). Release 1.2 was commit b366ea0 (route-9 with
eco-8, signoff-7), release 1.1 commit f50f7df (route-7 with eco-6, signoff-6), and release 1.0 commit
b265f50.

## Targets and results

Figures name the run that made them (records in `runs/`) and its commit. Timing is the sign-off
command's, on its own extraction, with setup judged at SS (0.63 V, 100 C) and hold at FF, in `func` and
`shift`, with 30 ps and 10 ps of uncertainty and the SDC's 5% derates. Figures that rest on the
fakerams' typical-only model are estimates. The layout is route-10 with eco-9, built from a clean
checkout of commit f2de6cf (runs/route-10.rst). record-4 is the whole sign-off run on it under
`--record`, and signoff-8 the run under `--release` on the same build. Release 1.2's figures are in
runs/signoff-7.rst and runs/power-3.rst.

| target | limit | measured | margin | run | state |
|---|---|---|---|---|---|
| clock | 1.0 GHz; setup at SS at least +10 ps, hold at FF at least +8 ps | setup +13.1 ps at SS (+114.9 TT, +150.4 FF); hold +10.0 ps at FF (+21.2 SS, +13.5 TT); shift +622.5 ps and +10.2 ps | 3.1 ps setup, 2.0 ps hold | record-4 | met |
| power | at most 80 mW on the bench workload at TT | 76.3 mW (release 1.2: 76.5 mW, release 1.1: 95.7 mW) | 3.7 mW | record-4 | met |
| throughput | at least 2.3 Gpix/s | 3.743 Gpix/s on the bench workload | 63% | record-4 bench | met |
| lanes and cells | 3 to 4 lanes, about 47,000 cells | 4 lanes; 48,116 cells after synthesis, 44,844 logic cells | | record-4 | met |
| port budgets | input 400 ps (lit), 550 ps (DMA, ready); output 450 ps (results), 550 ps (readys) | counted from the mean clock arrival (291.3 ps at SS); port skew 33.9, 34.9 and 35.4 ps of 50 at SS, TT and FF; slack and clocks pass | 14.6 ps port skew | record-4 | met |
| clock insertion and skew | at most 350 ps and 80 ps per flop at SS and FF | 334.8 ps and 79.1 ps at SS, 235.0 ps and 64.0 ps at FF, on the extracted SPEF | 15.2 ps, 0.9 ps | clock-arrivals on eco-9 | met |
| SLVT share | at most 25% of cells | 10.17% | 14.8 points | slvt-share on eco-9 | met |
| frozen die | at most 39,237 um2, 249.264 x 157.41 um | 249.264 x 157.41 um; pins and pin order equal to release 1.1's (`views/acu_pins.csv` and `views/acu.lef` unchanged) and unchanged from placement (frozen check) | 0 | record-4 | met |
| pin sides | lit west, results east, DMA north, clock and scan south | 272 of 272 on their side | | record-4 | met |
| routing layers | signals on M1 to M7 | signals on M2 to M7; 0 router violations; LVS clean | | eco-9, record-4 | met |
| DRC | no violation beyond a stock block's classes | the flow's KLayout deck for the kit (80 of 400 windows): 0 violations; 46,180 markers in the 16 rule classes that stock blocks also break, counted as stock markers and not judged | | record-4 | met |
| electrical | slew 0.32 ns, capacitance and fanout limits | 0 pins over; worst slew 0.290 ns at SS, 0.279 ns at FF | 30 ps | record-4 | met |
| static IR drop | at most 3% per rail | 0.36% VDD (2.52 mV), 0.35% VSS (2.46 mV), fakerams at 4 and 1.5 mW of fixed share | 2.64 points | record-4 | met (estimate) |
| scan | shift at 100 MHz, eight chains | eight chains shift through on the final netlist, and no fakeram clock pin has an edge in shift (`make scan-sim`) | | scan-sim on eco-9 | met |
| four-state reset | no unknown control output after reset | passes (`make xcheck`, in CI) | | CI | met |
| bench | self-checking, model-matched, 90% of lines and branches | 15 of 15 items; mutants 93.3% and 95% in control (survivors 13, 16, 91) | | record-4 | met |
| gate-level crop run | 32-row crop under random back-pressure at up to 50% duty, on the netlist, no pixel lost or repeated | `test=crop32`, seeds 1 and 2: 15,362 lit and 7,801 DMA beats in, 15,364 result beats out, each equal to the model's, from three random starts and all ones (runs/crop32-5.rst); 24 of 24 gatesim runs pass | | record-4 gatesim | met |
| faults | each fault of the design caught | 18 of 18 | | record-4 | met |
| hand-off views | the top level accepts them | pins, outline, routing, supply joins and timing pass; all 1,012 boundary checks within 5 ps (largest 1.7 ps, `s_dma_tdata[22]` hold at SS) | 3.3 ps | accept-7 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release` at commit 531025e on the build from a clean checkout of f2de6cf, 32 checks, nothing pending, rebuilt 11 of 11, record 17 of 17 | | signoff-8 | met |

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

RTL: the RTL was frozen at commit 75b9334 and has changed twice since. Release 1.2 gates each
fakeram's clock in its memory wrapper through `acu_clock_gate`, enabled by the access and closed in
shift, for the power report of release 1.1 (commit 0ad030d). Review findings P1 to P5 on that change
are in `doc/design_review.rst` with the run or test that covers each. Release 1.3 rounds the offset
tracker's update half up in `acu_lane`, in the reference model and in the interface document (commit
f2de6cf, runs/tracker-1.rst). Before that change the bench failed on the locked workload at result beat
73; after it the bench, coverage, mutants and the three-lane runs pass.

The layout is route-10 with the repair round eco-9 (runs/route-10.rst), laid out from synthesis in a
build from a clean checkout of commit f2de6cf with the flow of release 1.2 unchanged. The steps are
those of `make signoff`, run one at a time so that the views could be committed (commit 9134de2) before
the second sign-off run. record-4 is the whole sign-off run on eco-9 under `--record`, and it passed
every check. `make checks` and `make accept` (accept-7) passed on eco-9. signoff-8 is the run under
`--release` on the same build at the release commit 531025e, and it gave SIGNOFF PASS with 32
checks (runs/signoff-8.rst).

Open:
- The flop skew at SS is 79.1 ps against the bar of 80 ps (release 1.2: 60.7 ps), with the latest
  arrival at `u_front.buffer_beat[44]` (334.8 ps, region buffer `clk_region_15`). The same flop sets
  the port skew, which rose to 33.9 to 35.4 ps of 50 (release 1.2: 12.8 to 16.8 ps). The cause was not
  investigated in this pass.
- Release 1.3 was not rebuilt from a clean checkout of its own commit in one `make signoff`. The
  commits after f2de6cf change only the views, the records and the documents, which the flow does not
  read, and the views of the run are byte-equal to those committed (rebuilt 11 of 11).
- In simulation the kit's fakeram keeps its word while its clock is stopped, so the bench does not
  depend on the wrappers' hold register. `make macro-hold-sim` runs the bench with a fakeram model
  that loses its word, and fault `r2_hold_bypassed` is caught only by it.

`runs/eco-5.patch` is a repair-round probe that the layout does not use. It stays in `runs/`, outside
the build and CI, and applies at commit 5a0ae95.

The block is flat, so the flat timing across a hierarchy that the requirements ask of hierarchical
designs does not apply. The project's own checks are `make scan-sim`, `make xcheck`, `make macro-hold-sim`,
`make slvt-share`, `make clock-arrivals`, `make accept` and the floorplan check in `make ci-place`;
each was seen to fail once on a bad input, and each but accept has a fault entry. `make clock-power` is
an estimate for the clock stage, and it fails on a missing or incomplete duty file.

The locked limits plan 94,000 cells (`cells` in `signoff/acu.limits.toml`), twice the 47,000 that the
requirements estimate; the design is sized against the requirements' figure.
