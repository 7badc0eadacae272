Placement run place-1
=====================

The first full-size run through global and detailed placement, on commit e6acebb, as CI runs it
(``make place`` with eight threads, then ``signoff run signoff/acu.toml --early`` on ``3_place.odb`` and the
floorplan check). The whole CI took 11 min 52 s in a clean clone.

Floorplan and placement
-----------------------

The core of 244.944 x 153.09 um holds 52.99% after the scan swap. The floorplan check passed every item::

   PASS utilization    52.99% of the core at the floorplan, 53.0 +- 0.5
   PASS aspect         244.94 x 153.09 um, 1.600:1
   PASS halo           0 cells within 2.16 um of a macro
   PASS pins           272 of 272 signal pins on their side
   PASS slvt           4315 of 47017 cells, 9.2%, at most 25%
   PASS chains         8 chains of 862 862 862 862 862 863 863 863 flops

The early sign-off checks (lock, placement, sdc, constrained, exceptions) passed in both modes::

   PASS  sdc          20 of 20 items passed, 51 s
   figures: timed_endpoints=30358 exceptions=6 excepted_endpoints=4 max_delays_ns=1

Timing
------

``flow/report_timing.tcl`` on the placed database, ideal clocks, placement parasitics:

======  =========  =========  ==========
corner  setup WNS  setup TNS  hold WNS
======  =========  =========  ==========
SS      +46.7 ps   0          +6.0 ps
FF      +207.2 ps  0          -14.9 ps
======  =========  =========  ==========

The worst setup paths are inputs. ``s_dma_tvalid`` arrives at 550 ps, and the strip reader's buffer write
enable (an AND3 driving 22 loads through two placement buffers) leaves 46.7 ps::

     1   11.5   43.1   26.9  576.9 ^ s_dma_tvalid (in)
     4   14.3  181.8  101.4  717.1 ^ _76478_/Y (AND3x1_ASAP7_75t_L)
    22   29.0   47.1   52.3  840.9 ^ place5999/Y (BUFx10_ASAP7_75t_L)
                             900.5   data arrival time
                              46.7   slack (MET)

``m_res_tready`` into the output buffer's entries follows with 53.6 ps. The worst register-to-register
path, from the strip reader's count of lit rows through its compare to the row-buffer write data
enable, had 55.9 ps, and the lane's smallest-tap multiply about 65 ps. The placed design is within 5% of
the period at SS, so the RTL needs no timing change before the clock tree. Hold at FF is negative only
before the tree, at the line buffers' inputs.

Decisions
---------

- RVT is left out of the cell list, because its slow and fast Liberty files disagree on the arcs of the
  XOR, XNOR and half-adder cells. LVT is the primary flavour and SLVT takes 9.2% of the placed cells.
- The M5 straps are at a 3.24 um pitch. The stock 5.4 um gave a static drop of 2.6% on VSS in the placed
  estimate, near the 3% limit before the clock tree and its buffers. At 3.24 um the estimate read 2.28% at
  117 mW at the slow corner. These figures are estimates from the flow's own analysis, with the fakerams at
  their specified power, and the sign-off drop has not been run.

Checks seen to fail
-------------------

Each of the flow's own checks was run once on a bad input while the flow was written. The floorplan
check failed on orientation and halo with ``u_linebuf_1`` turned to R90 (exit 1). The flow's strict
reading of the SDC stopped on a misspelt port (``get_ports s_lit_tvalidd matches nothing``), and its
endpoint check failed with the ``scan_in`` delays removed.
