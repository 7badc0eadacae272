# Kulmbach-ACU

Kulmbach-ACU is the pulsed-IR ambient canceller of a cabin-monitoring camera chip, built as a flat hard
macro on ASAP7 at 1.0 GHz. It takes a lit IR subframe four pixels a cycle, subtracts the previous unlit
subframe after 8x8-block motion compensation, quarter-pixel interpolation and exposure scaling, removes a
running offset per lane, repairs saturated pixels from their neighbours and sends the result to the ISP
with per-pixel flags and a status packet. One instance serves three 1920x1200 cameras, so each subframe
must pass in 1 ms (2.3 Gpix/s).

![layout by unit](runs/layout_small.png)

The layout above is route-7 with its repair round eco-3, the fakerams outlined and the standard cells
coloured by unit (`make picture`; the large picture is `runs/layout.png`). **Release 1.0 is commit
b265f50**: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it rebuilt the layout and gave
**SIGNOFF PASS** with every release bar (signoff-5, 32 checks). One of the project's own checks stays
open: the top level's acceptance of the views (`make accept`) leaves 2 of its 1,012 boundary timing
checks beyond 5 ps, both on `s_dma_tdata[3]`, and stands in `signoff/pending` (see Status).

## Targets and results

Figures name the run that made them (records in `runs/`) and its commit. Timing is the sign-off
command's, on its own extraction, with setup judged at SS (0.63 V, 100 C) and hold at FF, in `func` and
`shift`, with 30 ps and 10 ps of uncertainty and the SDC's 5% derates. Figures that rest on the
fakerams' typical-only model are estimates. The layout is route-7 with eco-3, built by `make signoff`
from clean checkouts of commits 5d8fb3e and b265f50 (the second rebuilt the first exactly: the
committed views, GDS, netlists and SPEF included, passed the rebuilt check); the views are those of
commit b265f50.

| target | limit | measured | margin | run | state |
|---|---|---|---|---|---|
| clock | 1.0 GHz, setup at SS and hold at FF not negative | setup +10.4 ps at SS (+101.8 TT, +141.5 FF); hold +3.3 ps at FF (+11.8 SS, +10.6 TT); shift +636.0 ps and +3.3 ps | 10.4 ps setup, 3.3 ps hold | signoff-5 | met |
| throughput | at least 2.3 Gpix/s | 3.743 Gpix/s on the bench workload | 63% | signoff-5 bench | met |
| lanes and cells | 3 to 4 lanes, about 47,000 cells | 4 lanes; 48,019 cells after synthesis, 44,716 logic cells and 52,327 placed | | signoff-5 | met |
| port budgets | input 400 ps (lit), 550 ps (DMA, ready); output 450 ps (results), 550 ps (readys) | counted from the mean clock arrival (278.9 ps at SS, port skew 18.1 ps of 50); slack and clocks pass | 31.9 ps port skew | signoff-5 | met |
| clock insertion and skew | at most 350 ps and 80 ps per flop at SS and FF | 305.3 ps and 52.5 ps at SS, 205.0 ps and 40.0 ps at FF, on the extracted SPEF | 44.7 ps, 27.5 ps | clock-arrivals on eco-3 | met |
| SLVT share | at most 25% of cells | 8.89% | 16 points | slvt-share on eco-3 | met |
| frozen die | at most 39,237 um2, 249.264 x 157.41 um | 249.264 x 157.41 um; pins, pin order and outline unchanged from placement (frozen check) | 0 | signoff-5 | met |
| pin sides | lit west, results east, DMA north, clock and scan south | 272 of 272 on their side | | signoff-5 placement | met |
| routing layers | signals on M1 to M7 | signals on M2 to M7; 0 router violations; LVS clean | | route-7, signoff-5 | met |
| DRC | no violation beyond a stock block's classes | the flow's KLayout deck for the kit (258 rules, 80 of 400 windows): 0 violations; 44,897 markers in the 17 rule classes that stock blocks also break, counted as stock markers and not judged | | signoff-5 | met |
| electrical | slew 0.32 ns, capacitance and fanout limits | 0 pins over; worst slew 0.295 ns at SS, 0.286 ns at FF | 25 ps | signoff-5 | met |
| static IR drop | at most 3% per rail | 0.36% VDD (2.55 mV), 0.34% VSS, fakerams at 4 and 1.5 mW | 2.64 points | signoff-5 | met (estimate) |
| scan | shift at 100 MHz, eight chains | eight chains of 862 to 863 flops shift through on the final netlist (`make scan-sim`) | | scan-sim on eco-3 | met |
| four-state reset | no unknown control output after reset | passes (`make xcheck`, in CI) | | CI | met |
| bench | self-checking, model-matched, 90% of lines and branches | 15 of 15 items; lines 100%, branches 99.76% (419 of 420); mutants 93.3% and 95% in control | | signoff-5 | met |
| gate-level crop run | 32-row crop under random back-pressure at up to 50% duty, on the netlist, no pixel lost or repeated | `test=crop32`, seeds 1 and 2, back-pressure drawn from 0 to 50% every 256 edges: 15,362 lit and 7,801 DMA beats in, 15,364 result beats out, each equal to the model's, from three random starts and all ones (runs/crop32-2.rst); 24 of 24 gatesim runs pass | | signoff-5 gatesim | met |
| faults | each fault of the design caught | 16 of 16 (review findings R1 to R5, S1 to S4, T1, T2 and the own checks) | | signoff-5 | met |
| hand-off views | the top level accepts them | pins, outline, routing and supply joins pass; timing 2 of 1,012 boundary checks over 5 ps (5.8 ps at `s_dma_tdata[3]`) | | accept-4 | open |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 32 checks; nothing pending from the command | | signoff-5 | met |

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

The final layout is route-7 with eco-3. Its flow differs from route-6's in one step: every port buffer
now stands beside its pin as a BUFx4, with its port net dont_touch (runs/route-7.rst), which took the
acceptance misses from 8 checks up to 11.1 ps to 2 checks up to 5.8 ps. `make signoff` from a clean
checkout of commit 5d8fb3e built it; its views went into commit b265f50, and `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt the same layout and gave SIGNOFF
PASS with all release bars (signoff-5, 32 checks, runs/signoff-5.rst). That commit is release 1.0.
`runs/signoff.csv` holds the figures of a `--record` run on the same layout.

This pass made the third attempt on the acceptance miss, a reroute of the detoured port nets in
the repair round together with hold cells for more margin (eco-4, runs/eco-4.rst), and a probe that
made that round route clean (eco-5, runs/eco-5.rst). Neither closed the miss and neither layout was
kept, so the layout, the views and release 1.0 are unchanged. The pass
before closed the acceptance misses on the lit inputs (port buffers at the pins), the release run from
a clean checkout and the pairing case in `sim/lanes3.sh`. Earlier passes closed the slew misses, the
restitched scan chains, the faults, the hand-off views, the two demonstrations, the layout picture and
the integration notes.

Open:
- `make accept`: on `s_dma_tdata[3]` the models' input constraints are 5.1 ps optimistic for hold at SS
  (3.8 at FF) and 5.8 ps pessimistic for setup (runs/accept-4.rst). Its pin lies over the fakeram
  `u_rowbuf_1`, its port buffer stands 23.3 um away in the channel beside it, and the routed port net
  carries 69.4 um of wire and 12.6 fF, which a Liberty input pin takes as one lumped capacitance. Three
  attempts were made on this class of miss. Input slews and early models took it from 536 checks to 8,
  and the port buffers at their pins from 8 to 2. The third, a reroute of the detoured port nets by the
  repair round (eco-4, runs/eco-4.rst), gave the same way within 0.3 um, so the detour is set by the
  tracks left over the fakeram. The best figure stays that of accept-4. Until the item is closed, the top
  times `s_dma_tdata[3]` flat or keeps 6 ps of extra hold margin on it. The item stands in
  `signoff/pending` under the project's own key `accept`.
- Hold at FF is +3.3 ps inside the block, on `s_lit_tdata[30]` to `u_front.buffer_beat[30]`, under the
  4 to 6 ps by which flat timing at a top can read a block's hold worse (route-6: +4.8 ps). The flow
  repairs hold to 15 ps on its own estimate; on the extraction the ten worst hold endpoints at FF lie
  between +3.3 and +6.5 ps, eight of them behind lit inputs. The repair round with delay cells for
  every endpoint under 10 ps (eco-5, a probe, runs/eco-5.rst) routed clean and signed off (SIGNOFF PASS,
  31 checks, setup +9.9 ps), but sign-off still read +4.1 ps on the three endpoints behind
  `s_lit_tdata[30]`, which the round's own timing had put over 10 ps. Its flow change is kept as
  `runs/eco-5.patch` and not applied.
- The repair round's buffering path (new cells, the router again) ended in a clean route only in the
  eco-5 probe. In eco-4 the router stopped on DRT-1231 at a scan_en pin that no change touched, and a
  second call in the same session kept the stopped pass's 1,318 markers. eco-5 takes the tree's
  non-default rules off before the router and reruns the round in a new session with that pin's net
  rerouted.

The block is flat, so the flat timing across a hierarchy that the requirements ask of hierarchical
designs does not apply. The project's own checks are `make scan-sim`, `make xcheck`, `make slvt-share`,
`make clock-arrivals`, `make accept` and the floorplan check in `make ci-place`; each was seen to fail
once on a bad input, and each but accept has a fault entry.

The locked limits plan 94,000 cells (`cells` in `signoff/acu.limits.toml`), twice the 47,000 that the
requirements estimate; the design is sized against the requirements' figure.
