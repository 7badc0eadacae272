# Kulmbach-ACU

Kulmbach-ACU is the pulsed-IR ambient canceller of a cabin-monitoring camera chip, built as a flat hard
macro on ASAP7 at 1.0 GHz. It takes a lit IR subframe four pixels a cycle, subtracts the previous unlit
subframe after 8x8-block motion compensation, quarter-pixel interpolation and exposure scaling, removes a
running offset per lane, repairs saturated pixels from their neighbours and sends the result to the ISP
with per-pixel flags and a status packet. One instance serves three 1920x1200 cameras, so each subframe
must pass in 1 ms (2.3 Gpix/s).

![layout by unit](runs/layout_small.png)

The layout above is route-7 with its repair round eco-6, the fakerams outlined and the standard cells
coloured by unit (`make picture`; the large picture is `runs/layout.png`). **Release 1.1 is commit
f50f7df**: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it rebuilt the layout and gave
**SIGNOFF PASS** with every release bar (signoff-6, 32 checks), the top level's acceptance of the views
passed (`make accept`, all 1,012 boundary checks within 5 ps), and `signoff/pending` is empty. Release
1.0 was commit b265f50 (route-7 with eco-3, signoff-5).

## Targets and results

Figures name the run that made them (records in `runs/`) and its commit. Timing is the sign-off
command's, on its own extraction, with setup judged at SS (0.63 V, 100 C) and hold at FF, in `func` and
`shift`, with 30 ps and 10 ps of uncertainty and the SDC's 5% derates. Figures that rest on the
fakerams' typical-only model are estimates. The layout is route-7 with eco-6. Its repair round ran
first as `make eco` in the working build of commit f50f7df, whose views it wrote, and record-2 is the
whole sign-off run on that build, under `--record`. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of f50f7df (signoff-6) rebuilt it with equal views, netlist and SPEF, and every figure of
signoff-6 equals record-2's, the RTL simulation time aside.

| target | limit | measured | margin | run | state |
|---|---|---|---|---|---|
| clock | 1.0 GHz, setup at SS and hold at FF not negative | setup +11.4 ps at SS (+101.3 TT, +143.4 FF); hold +9.9 ps at FF (+21.5 SS, +17.2 TT); shift +635.2 ps and +9.9 ps | 11.4 ps setup, 9.9 ps hold | record-2 | met |
| throughput | at least 2.3 Gpix/s | 3.743 Gpix/s on the bench workload | 63% | record-2 bench | met |
| lanes and cells | 3 to 4 lanes, about 47,000 cells | 4 lanes; 48,019 cells after synthesis, 44,716 logic cells and 52,347 placed | | record-2 | met |
| port budgets | input 400 ps (lit), 550 ps (DMA, ready); output 450 ps (results), 550 ps (readys) | counted from the mean clock arrival (280.6 ps at SS, port skew 17.7 ps of 50); slack and clocks pass | 32.3 ps port skew | record-2 | met |
| clock insertion and skew | at most 350 ps and 80 ps per flop at SS and FF | 307.1 ps and 52.3 ps at SS, 206.6 ps and 39.9 ps at FF, on the extracted SPEF | 42.9 ps, 27.7 ps | clock-arrivals on eco-6 | met |
| SLVT share | at most 25% of cells | 8.89% | 16 points | slvt-share on eco-6 | met |
| frozen die | at most 39,237 um2, 249.264 x 157.41 um | 249.264 x 157.41 um; pins, pin order and outline unchanged from placement (frozen check) | 0 | record-2 | met |
| pin sides | lit west, results east, DMA north, clock and scan south | 272 of 272 on their side | | record-2 | met |
| routing layers | signals on M1 to M7 | signals on M2 to M7; 0 router violations; LVS clean | | eco-6, record-2 | met |
| DRC | no violation beyond a stock block's classes | the flow's KLayout deck for the kit (258 rules, 80 of 400 windows): 0 violations; 44,907 markers in the 17 rule classes that stock blocks also break, counted as stock markers and not judged | | record-2 | met |
| electrical | slew 0.32 ns, capacitance and fanout limits | 0 pins over; worst slew 0.295 ns at SS, 0.286 ns at FF | 25 ps | record-2 | met |
| static IR drop | at most 3% per rail | 0.36% VDD (2.55 mV), 0.34% VSS, fakerams at 4 and 1.5 mW | 2.64 points | record-2 | met (estimate) |
| scan | shift at 100 MHz, eight chains | eight chains of 862 to 863 flops shift through on the final netlist (`make scan-sim`) | | scan-sim on eco-6 | met |
| four-state reset | no unknown control output after reset | passes (`make xcheck`, in CI) | | CI | met |
| bench | self-checking, model-matched, 90% of lines and branches | 15 of 15 items; lines 100%, branches 99.76% (419 of 420); mutants 93.3% and 95% in control | | record-2 | met |
| gate-level crop run | 32-row crop under random back-pressure at up to 50% duty, on the netlist, no pixel lost or repeated | `test=crop32`, seeds 1 and 2, back-pressure drawn from 0 to 50% every 256 edges: 15,362 lit and 7,801 DMA beats in, 15,364 result beats out, each equal to the model's, from three random starts and all ones (runs/crop32-3.rst); 24 of 24 gatesim runs pass | | record-2 gatesim | met |
| faults | each fault of the design caught | 16 of 16 (review findings R1 to R5, S1 to S4, T1, T2 and the own checks) | | record-2 | met |
| hand-off views | the top level accepts them | pins, outline, routing, supply joins and timing pass; all 1,012 boundary checks within 5 ps (largest 2.1 ps, `s_dma_tdata[3]`) | 2.9 ps | accept-5 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 32 checks; `signoff/pending` empty | | signoff-6 | met |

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
| `make checks` | the project's own checks: scan shift, four-state reset check, SLVT share, clock arrivals |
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

RTL freeze: the RTL is frozen at commit 75b9334. No run of this pass asked for an RTL change; the tests
added for review finding T11, a faulty subframe's counts and the reset table pass on it. The frozen
netlist gives the die of 249.264 x 157.41 um (core 244.944 x 153.09 um), which the locked limits now
hold as a goal.

The final layout is route-7 with the repair round eco-6 (runs/eco-6.rst). The round now adds delay
cells to every hold endpoint under 10 ps at FF, judged on the sign-off parasitics read again after the
resizer's repair, because the resizer had kept its own wire estimate on nets that it only tried and so
counted three endpoints as mended. It also moves the buffer of each detoured port net whose pin lies
over a fakeram to where the routed wire leaves the fakeram's shadow, which took the port net of
`s_dma_tdata[3]` from 69.4 um and 12.6 fF to 43.6 um and 5.65 fF. It takes the tree's non-default
rules off before its router, and when the router stops on DRT-1231 it runs again in a new session with
the stopping pin's net rerouted (the flow change first tried in the eco-5 probe). Hold at FF went from
+3.3 ps to +9.9 ps, setup at SS from +10.4 ps to +11.4 ps, and the top level's acceptance from 2
boundary checks over 5 ps to none (accept-5, runs/accept-5.rst). The figures of record-2 are in
`runs/signoff.csv`. The release run from a clean checkout of commit f50f7df (signoff-6,
runs/signoff-6.rst) gave SIGNOFF PASS with all release bars, and `make signoff` ended with exit status
0. That commit is release 1.1.

Earlier passes closed the slew misses, the restitched scan chains, the faults, the hand-off views, the
two demonstrations, the layout picture, the integration notes, the port buffers beside their pins
(route-7) and release 1.0 (commit b265f50, route-7 with eco-3, signoff-5).

Open:
- The round's first router session still stops on DRT-1231 at `u_repair.centre_sum[65]/SE`, a scan_en
  pin that no change touches, and only the second session routes. The cause inside the router is not
  known.
- Hold at FF is +9.9 ps, the round's own margin of 10 ps, on a scan shift path
  (`u_front.ops_height[0]` to `u_out.entry_data[164]/SI`). That leaves the 4 to 6 ps by which flat
  timing at a top can read a block's hold worse, with about 4 ps to spare.

The block is flat, so the flat timing across a hierarchy that the requirements ask of hierarchical
designs does not apply. The project's own checks are `make scan-sim`, `make xcheck`, `make slvt-share`,
`make clock-arrivals`, `make accept` and the floorplan check in `make ci-place`; each was seen to fail
once on a bad input, and each but accept has a fault entry.

The locked limits plan 94,000 cells (`cells` in `signoff/acu.limits.toml`), twice the 47,000 that the
requirements estimate; the design is sized against the requirements' figure.
