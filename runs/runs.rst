Runs
====

One line a run that decided something. Slack is at SS (setup) and FF (hold) in ``func``, with
parasitics estimated from placement and ideal clocks before the tree. Area is that of the standard
cells.

===========  ========  ==========  =========  =========  ==============  ========  ======  ===========  =========================================
run          commit    stage       WNS (ps)   TNS (ps)   hold WNS (ps)   overflow  DRC     area (um2)   outcome
===========  ========  ==========  =========  =========  ==============  ========  ======  ===========  =========================================
trial-l4     643c828   synthesis   n/a        n/a        n/a             n/a       n/a     5,971        48,319 cells, ``LANES`` stays 4
trial-l3     643c828   synthesis   n/a        n/a        n/a             n/a       n/a     5,247        42,607 cells
place-1      e6acebb   placement   +46.7      0          -14.9 (FF)      n/a       n/a     6,213 synth  floorplan and placement accepted
cts-1        e6acebb   clock tree  n/a        n/a        -85,000 (FF)    n/a       n/a     n/a          tree missed skew, hold repair stopped
gatesim-1    28485f2   placement   n/a        n/a        n/a             n/a       n/a     n/a          gatesim 24 of 24 on synth and placed netlists
cts-2        ac15dd7   clock tree  +0.3       0          +14.6 (FF)      n/a       n/a     +2.1%        327.6 ps, skew 46.9 ps at SS; accepted
grt-1        ac15dd7   global rt   -8.9       -8.9       +8.7 (FF)       0         n/a     +0.1%        no overflow; latest clock at SS 393.9 ps
route-1      ac15dd7   detail rt   n/a        n/a        n/a             0         1,189   n/a          stopped in its 3rd iteration
route-2      ac15dd7   detail rt   n/a        n/a        n/a             0         10,076  n/a          grt-1 again, 8 threads; stopped in its 1st
cts-3        9c5cab0   global rt   +0.3       0          +15.0 (FF)      0         n/a     +1.9%        trunk rule, fakerams ahead: latest 315.4 ps
place-2      9c5cab0   clock tree  n/a        n/a        +15.0 (FF)      n/a       n/a     n/a          chains by clock gate: 3,382 hold cells; reverted
place-3      4861c16   global rt   +0.7       0          +15.0 (FF)      0         n/a     n/a          scan_en tree, 246 buffers; routed as route-3
route-3      4861c16   detail rt   n/a        n/a        n/a             0         13,773  n/a          12 threads; stopped in its 1st iteration
place-4      8ac4702   global rt   n/a        n/a        n/a             n/a       n/a     n/a          trunk at 0.12/0.16 um: GRT-0229, reverted
route-4      b8bde7b   GDS         -0.2       -0.2       -11.9 (FF)      0         2,361   +1.9%        two iterations; first GDS, sign-off below
signoff-1    b8bde7b   sign-off    -0.2       -0.2       -11.9 (FF)      0         2,361   7,486        all checks but function; slew and trunk DRC
place-5      284eaeb   global rt   +0.5       0          +15.0 (FF)      0         n/a     +1.9%        trunk at double spacing, gates' test-pin tree
route-5      284eaeb   GDS         n/a        n/a        n/a             0         0       n/a          converged in 7 iterations, 44 min
signoff-2    1f161a3   sign-off    -1.6       -3.1       +2.3 (FF)       0         0       7,496        whole run: slack and slew open
eco-1        2f0b0fb   GDS         +18.4      0          +2.3 (FF)       0         0       7,496        73 cells to SLVT; buffers stopped on DRT-1231
signoff-3    2f0b0fb   sign-off    +18.4      0          +2.3 (FF)       0         0       7,496        26 checks pass; 17 slew misses at SS open
place-6      1f161a3   clock tree  n/a        n/a        +15.0 (FF)      n/a       n/a     n/a          chains again by leaf: 2,461 hold cells
place-7      1f161a3   clock tree  n/a        n/a        +15.0 (FF)      n/a       n/a     n/a          and flops by arrival: 2,496 hold cells
place-8      b3c951a   clock tree  n/a        n/a        +15.0 (FF)      n/a       n/a     n/a          and four bands a half: 2,103; kept, not routed
place-9      53b7fc1   global rt   +2.1       0          +15.0 (FF)      0         n/a     n/a          margin 20%, Liberty scan_en trees, restitch
route-6a     53b7fc1   sign-off    -6.2       -12.2      +4.2 (FF)       0         0       7,386        equiv failed: restitch rewired a scan_out buffer
route-6      2f82483   detail rt   n/a        n/a        n/a             0         0       n/a          restitch fixed, margin 35%; 7 iterations, 57 min
eco-2        30420e8   GDS         +11.7      0          +4.8 (FF)       0         0       7,421        64 cells to SLVT, no slew miss, wires kept
signoff-4    b4ee626   sign-off    +11.7      0          +4.8 (FF)       0         0       7,421        SIGNOFF PASS, 31 checks; recorded
accept-3     b4ee626   views       n/a        n/a        n/a             n/a       n/a     n/a          8 of 1,012 boundary checks over 5 ps; pending
place-10     none      global rt   -17.8      n/a        +15.0 (FF)      0         n/a     n/a          port buffers at pins as BUFx2; not kept
place-11     5d8fb3e   global rt   -4.0       n/a        +15.0 (FF)      0         n/a     n/a          port buffers at pins, BUFx4; routed
route-7      5d8fb3e   detail rt   +1.6       0          +3.3 (FF)       0         0       7,414        clean checkout; 8 iterations, 51 min
eco-3        5d8fb3e   GDS         +10.4      0          +3.3 (FF)       0         0       7,414        37 cells to SLVT, wires kept
accept-4     b265f50   views       n/a        n/a        n/a             n/a       n/a     n/a          2 of 1,012 boundary checks over 5 ps; pending
record-1     b265f50   sign-off    +10.4      0          +3.3 (FF)       0         0       7,414        --record on eco-3: PASS, 31; signoff.csv
signoff-5    b265f50   sign-off    +10.4      0          +3.3 (FF)       0         0       7,414        clean checkout, --release: PASS, 32; 1.0
eco-4        6fe9874   detail rt   n/a        n/a        n/a             n/a       1,318   n/a          14 hold cells, port nets again; not kept
eco-5        5a0ae95   sign-off    +9.9       0          +4.1 (FF)       0         0       7,416        rules off, new session; PASS 31; probe
eco-6        f50f7df   detail rt   +12.2      0          +10.0 (FF)      0         0       7,416        20 hold cells, 3 port buffers moved; kept
record-2     f50f7df   sign-off    +11.4      0          +9.9 (FF)       0         0       7,416        --record on eco-6: PASS, 31; pending empty
accept-5     f50f7df   views       n/a        n/a        n/a             n/a       n/a     n/a          1,012 of 1,012 boundary checks within 5 ps
signoff-6    f50f7df   sign-off    +11.4      0          +9.9 (FF)       0         0       7,416        clean checkout, --release: PASS, 32; 1.1
cts-4-x12    0ad030d   clock tree  +9.2       n/a        +5.5 (FF)       n/a       n/a     n/a          fakeram gates alone: leaf 8.39 mW at duty
cts-4-x6f    0ad030d   clock tree  +4.2       n/a        +13.9 (FF)      n/a       n/a     n/a          leaf 5.76 mW, insertion 329.5 ps at SS
cts-4-x4     0ad030d   clock tree  +4.7       n/a        +10.6 (FF)      n/a       n/a     n/a          leaf 4.70 mW, insertion 350.8 ps: over
cts-4-x2     0ad030d   clock tree  +1.5       n/a        +11.7 (FF)      n/a       n/a     n/a          leaf 3.87 mW, insertion 357.0 ps: over
cts-4-x3     0ad030d   clock tree  +0.7       n/a        +7.4 (FF)       n/a       n/a     n/a          leaf 4.36 mW, insertion 342.7 ps; taken
grt-8        0ad030d   global rt   +0.1       0          +15.0 (FF)      0         n/a     n/a          no overflow, 53,360 cells; routed
route-8      0ad030d   sign-off    -25.6      n/a        -2.5 (FF)       0         0       7,333        75.2 mW; scan pins moved, slew misses
eco-7        0ad030d   sign-off    -6.0       n/a        +7.7 (FF)       0         0       7,344        skew 76.8 ps at SS; 13 slew misses; not kept
cts-5        1322a7b   clock tree  +6.1       n/a        +13.1 (FF)      n/a       n/a     n/a          BUFx6f, fakeram trunk buffers: skew 51.4 ps
grt-9        1322a7b   global rt   +0.3       0          +15.0 (FF)      0         n/a     n/a          no overflow, 52,755 cells; routed as route-9
route-9      1322a7b   sign-off    -11.1      n/a        -6.9 (FF)       0         0       n/a          0 router violations; 11 slew misses
eco-8        3e31ddb   detail rt   +10.3      0          +10.1 (FF)      0         0       n/a          411 SLVT swaps, inverter copied, 41 hold
record-3     3e31ddb   sign-off    +10.2      0          +9.8 (FF)       0         0       7,341        76.5 mW; FAIL on 2 fault scripts; csv
accept-6     3e31ddb   views       n/a        n/a        n/a             n/a       n/a     n/a          1,012 of 1,012 boundary checks within 5 ps
faults-3     6887237   sign-off    n/a        n/a        n/a             n/a       n/a     n/a          --only faults on eco-8: 18 of 18
signoff-7    b366ea0   sign-off    +10.2      0          +9.8 (FF)       0         0       7,341        clean checkout, --release: PASS, 32; 1.2
tracker-1    f2de6cf   RTL         n/a        n/a        n/a             n/a       n/a     n/a          tracker rounds half up; bench fails before
cts-6        f2de6cf   clock tree  +7.1       0          +15.0 (FF)      n/a       n/a     n/a          clean checkout; 2,080 hold cells
grt-10       f2de6cf   global rt   +3.3       0          +15.0 (FF)      0         n/a     n/a          no overflow; routed as route-10
route-10     f2de6cf   sign-off    -1.0       n/a        -4.0 (FF)       0         0       n/a          8 iterations, 2 h 8 min; 12 slew misses
eco-9        f2de6cf   detail rt   +13.0      0          +10.0 (FF)      0         0       n/a          269 SLVT swaps, inverter copied, 69 hold
record-4     9134de2   sign-off    +13.1      0          +10.0 (FF)      0         0       7,317        --record on eco-9: PASS, 31; signoff.csv
accept-7     9134de2   views       n/a        n/a        n/a             n/a       n/a     n/a          1,012 of 1,012 boundary checks within 5 ps
signoff-8    531025e   sign-off    +13.1      0          +10.0 (FF)      0         0       7,317        --release on eco-9's build: PASS, 32; 1.3
===========  ========  ==========  =========  =========  ==============  ========  ======  ===========  =========================================

Slack from cts-2 on is the flow's own after its repair, with estimated or global-route parasitics, and
the area column gives the growth of the repair. The DRC column of route-1 is the router's count when it
was stopped.

Records: ``trial-synthesis.rst``, ``place-1.rst``, ``cts-1.rst``, ``gatesim-place.rst``, ``cts-2.rst``,
``cts-3.rst`` (with place-2 and the scan_en tree), ``route.rst`` (route-2 to route-5, place-4),
``signoff-1.rst``, ``scan-hold.rst`` (place-6 to place-8), ``signoff-2.rst``, ``eco-1.rst``,
``signoff-3.rst``, ``mutants-1.rst``, ``accept-1.rst`` and ``accept-2.rst`` (views of eco-1), ``route-6.rst``
(place-9 to eco-2), ``signoff-4.rst``, ``accept-3.rst``, ``route-7.rst`` (place-10 to eco-3),
``accept-4.rst``, ``signoff-5.rst``, ``eco-4.rst`` (an extension of the repair round that is not
committed), ``eco-5.rst`` (its probe, with ``eco-5.patch``), ``eco-6.rst`` (the round of the final layout, with
record-2), ``accept-5.rst``, ``crop32-3.rst`` (the crop runs of record-2),
``signoff-6.rst``, ``cts-4.rst`` (the fakeram gates and the leaf candidates of release 1.2, with
cts-5), ``power-1.rst`` and ``power-2.rst`` (the two levers), ``power-3.rst`` (route-9, eco-8,
record-3 and accept-6), ``crop32-4.rst`` (the crop runs of record-3), ``signoff-7.rst`` (the release run of 1.2),
``tracker-1.rst`` (the tracker's rounding), ``route-10.rst`` (cts-6 to eco-9, record-4 and accept-7), ``crop32-5.rst`` (the crop runs of record-4),
``signoff-8.rst`` (the release run of 1.3). Slack
at the clock stage in cts-4 comes before the repair after global routing. Slack from route-4 on is the sign-off command's, on its own extraction.
