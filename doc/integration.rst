Integration notes
=================

The ACU is handed to chip integration as a flat hard macro, cell ``acu``, with one clock, one reset,
three AXI4-Stream ports and eight scan chains. The interface document specifies what is seen at the
ports, and this page gives what the top level needs to place, power, clock and test the block.

The block's final layout is route-10 with the repair round eco-9, built from synthesis on in a build
from a clean checkout of commit f2de6cf, and the top level accepts its views (``make accept``,
accept-7). This layout is release 1.3. The whole sign-off run on it (record-4) gave SIGNOFF PASS with 31
checks. Release 1.2 (commit b366ea0, route-9 with eco-8), release 1.1 (commit f50f7df, route-7 with
eco-6) and release 1.0 (commit b265f50, route-7 with eco-3) were built on earlier layouts. Every figure
on this page comes from a run of the final routed layout and stands in a table that names the run. The
runs are these:

=======================  =========================================================================
run                      what it is
=======================  =========================================================================
route-10 with eco-9      the routed layout with its repair round eco-9, built from synthesis on in
                         a build from a clean checkout of commit f2de6cf (clock stage cts-6,
                         global route grt-10, detailed route route-10), with eco-9 run by ``make
                         eco`` on the sign-off parasitics of route-10. Its database
                         ``build/flow/results/asap7/acu/eco/6_final.odb`` is the database of
                         every run below (``runs/route-10.rst``)
record-4                 the whole sign-off run on that database, with its own extraction, under
                         ``--record``. Its figures are the sign-off figures on this page
signoff-8                the sign-off run under ``--release`` on the same build
views on eco-9           ``make views`` on that database, which writes the hand-off set, committed
                         in ``views/`` at commit 9134de2
clock-arrivals on eco-9  ``make clock-arrivals`` on that database and the SPEF of the views
scan-sim on eco-9        ``make scan-sim`` on the final netlist of that database
accept-7                 ``make accept`` on the views on eco-9
session on record-4      OpenSTA sessions of one corner each on that database and the SPEF of
                         record-4, with the kit's Liberty of the corner, the functional
                         constraints and the clock propagated
=======================  =========================================================================

Outline and layers
------------------

The outline is frozen with the RTL. The die is 249.264 x 157.41 um and holds the core of 244.944 x
153.09 um inside a margin of 2.16 um, with the origin at the lower left corner of the die. The block
uses M1 to M7. Signals are routed on M2 to M7 and the supply grid reaches M7, so the abstract obstructs
M1 to M7 over the whole die and the top can route over the block on M8 and M9 only.

Pins
----

Every signal pin sits on the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. A pin shape is 0.024 um wide and reaches 0.084 um into the die (``clk`` 0.24 um), and the
pins of a bus stand on a pitch of 0.096 um, so the top reaches each of them from outside the outline on
the pin's own layer.

======  =====  ================================================================================
edge    layer  pins
======  =====  ================================================================================
west    M4     ``s_lit_*``, below the vector store
north   M5     ``s_dma_*``, over the north-west corner
east    M4     ``m_res_*``, above the line buffers
south   M5     ``clk`` in the middle of the edge, ``rst_n`` beside it, and ``scan_en``,
               ``scan_in`` and ``scan_out`` spread along the edge near the ends of their chains
======  =====  ================================================================================

The pin order within each edge is set by ``flow/acu/pins.tcl`` and frozen with the outline. ``make
views`` writes it from the final database into ``acu_pins.csv`` in the hand-off folder: every signal
port with its direction, edge, layer, centre along the edge and pin shape, in order of rising y on the
west and east edges and of rising x on the north and south edges. The tables below give that file as
the views on eco-9 wrote it, with the buses folded into one row each. Positions are pin centres in um
from the origin.

=====  =====  ==================================================  ========  ===  =======  =======  =====
edge   layer  pins                                                order     dir  first    last     pitch
=====  =====  ==================================================  ========  ===  =======  =======  =====
west   M4     ``s_lit_tdata[0]`` to ``[47]``                      1 to 48   in   96.108   100.620  0.096
west   M4     ``s_lit_tuser``, ``s_lit_tlast``, ``s_lit_tvalid``  49 to 51  in   100.716  100.908  0.096
west   M4     ``s_lit_tready``                                    52        out  101.004
north  M5     ``s_dma_tdata[0]`` to ``[127]``                     1 to 128  in   45.324   57.516   0.096
north  M5     ``s_dma_tuser[0]``, ``[1]``                         129, 130  in   57.612   57.708   0.096
north  M5     ``s_dma_tlast``, ``s_dma_tvalid``                   131, 132  in   57.804   57.900   0.096
north  M5     ``s_dma_tready``                                    133       out  57.996
east   M4     ``m_res_tdata[0]`` to ``[63]``                      1 to 64   out  88.332   94.380   0.096
east   M4     ``m_res_tuser``, ``m_res_tlast``, ``m_res_tvalid``  65 to 67  out  94.476   94.668   0.096
east   M4     ``m_res_tready``                                    68        in   94.764
=====  =====  ==================================================  ========  ===  =======  =======  =====

The south edge holds the clock, the reset and the scan pins, each on its own:

=====  ===============  ===  ========
order  pin (south, M5)  dir  position
=====  ===============  ===  ========
1      ``scan_en``      in   19.980
2      ``scan_in[0]``   in   48.492
3      ``scan_out[0]``  out  67.308
4      ``scan_in[1]``   in   86.220
5      ``scan_out[1]``  out  100.236
6      ``scan_in[2]``   in   115.308
7      ``clk``          in   124.620
8      ``scan_out[2]``  out  135.756
9      ``scan_in[3]``   in   149.004
10     ``rst_n``        in   150.636
11     ``scan_out[3]``  out  158.028
12     ``scan_in[4]``   in   158.604
13     ``scan_out[4]``  out  170.220
14     ``scan_in[5]``   in   170.892
15     ``scan_out[5]``  out  183.372
16     ``scan_in[6]``   in   186.924
17     ``scan_out[6]``  out  193.356
18     ``scan_in[7]``   in   196.140
19     ``scan_out[7]``  out  224.268
=====  ===============  ===  ========

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its grid runs the kit's M1 and M2 rails under M5, M6 and
M7 straps, and the M7 straps are the block's supply pins. ``make views`` lists them in
``acu_supplies.csv`` in the hand-off folder, as the views on eco-9 wrote it:

====  =====  ========  ======  =========  =========  ===========  ==========  ================
net   layer  runs      straps  width      pitch      first x      last x      y extent
====  =====  ========  ======  =========  =========  ===========  ==========  ================
VDD   M7     vertical  23      0.544 um   10.8 um    4.032 um     241.632 um  2.151 to 155.259
VSS   M7     vertical  23      0.544 um   10.8 um    3.360 um     240.960 um  2.151 to 155.259
====  =====  ========  ======  =========  =========  ===========  ==========  ================

The x positions are strap centres, so each ``VSS`` strap lies 0.672 um west of its ``VDD`` strap. The
top joins the straps from above: M8 straps of both nets (M8 runs horizontally in the kit) cross the
block, and V7 vias drop onto every M7 strap of the same net. The abstract obstructs M7 over the whole
die, so the straps cannot be joined from the side or extended on M7. In the top's pdngen script this is
a macro grid on the ``acu`` instance with an M7 to M8 connection under the top's own M8 straps. The
block's grid stops at M7 and carries no ring, no M8 and no pad connection of its own.

The specification limits the static drop to 3% per rail, counted from the supply to the cell, and the
drops of the top and of the block add. The block takes 1% of it, from its M7 straps to the cell rails,
and the top keeps 2% for everything from its supply down to the straps, V7 included. A share of 1% is
about 2.8 times the drop measured in record-4 (0.36%), which leaves room for the fakerams' power, an
estimate, and for workloads with more activity than the bench's. The block's drop is computed with every M7
strap fed along its whole length, so the drop along a strap between two of the top's M8 crossings is
not in the block's figure and counts in the top's 2%. The block's own sign-off still holds it to the
full 3%, as its locked limits give.

==========================  ==================================================  =========
figure                      value                                               run
==========================  ==================================================  =========
static drop on ``VDD``      0.36% (2.52 mV) at (163.026, 48.33) um              record-4
static drop on ``VSS``      0.35% (2.46 mV) at (65.88, 123.12) um               record-4
supply of the analysis      0.7 V, ideal at every M7 strap                      record-4
power                       76.3 mW at TT on the bench workload, fakerams       record-4
                            counted at 4 mW (256x128) and 1.5 mW (256x32)
==========================  ==================================================  =========

The worst drop of ``VDD`` lies at the region buffer ``clk_region_11`` (a BUFx16f) among the lanes, and
that of ``VSS`` at the trunk buffer ``clk_quarter_10`` (a BUFx24) beside the row buffers. Both are clock
buffers of high drive, which switch on every edge.

The power figure is that of the sign-off run, with the bench workload simulated on the final netlist.
Each fakeram enters it twice: with its Liberty power, from the activity at its pins, and with the share
that the specification assigns to it, which is added to each instance. The fakeram Liberty charges the
clock pin on every edge whatever ``ce_in`` says. A fakeram's clock pin toggles only in cycles with an
access (see Clock_), and the power figure reads the workload's activity at the outputs of the fakerams'
clock gates. The fakerams' Liberty power therefore follows the workload's accesses, and a workload that
reads or writes the memories more often than the bench draws more. The activity comes from a simulation
without cell delays, so glitch power is left out, and the drop and the power are estimates.

Clock
-----

``clk`` enters in the middle of the south edge and runs through the block's own trunk to 6,901 flops
and ten fakerams, as the specification describes in its section Clocking. The flops are reached through
the register clock gates and their copies, and the tree builder's leaf buffers (BUFx6f) drive their clock
pins. Each fakeram is clocked by the clock gate in its memory wrapper (``u_macro_gate``, an ICGx4 beside
the fakeram's clock pin). The ten gates lie in the northern half of the core, and those of each
northern quarter hang on a BUFx16f of their own from the root (``clk_fakerams_00`` and
``clk_fakerams_10``). The fakerams are clocked ahead of the flops on purpose. The specification's
limits are an insertion delay of at most 350 ps and a flop skew of at most 80 ps, at SS and at FF.

A fakeram's gate is enabled by the macro's access, ``(rd_en | wr_en) & ~freeze``, and by ``~scan_en``,
and its test pin is tied low. The fakeram's clock pin therefore toggles only in cycles in which the
macro is read or written, and never in shift. A power estimate at the top must take the activity of
these clocks from a simulation of ``acu.v``, because a clock net charged at the full rate counts every
fakeram on every edge. The gates' enables come from the block's own logic and ``scan_en``, and they are
timed in the block's sign-off at each gate's clock pin, so the top has no check to make on them.

The figure that the top balances against is ``insertion.txt`` in the hand-off folder. It gives the
rising edge from the ``clk`` pin to every register clock pin, flops and fakerams apart, with nothing
driving the pin and without derates, so it agrees with the clock tree arcs of the timing models. Mean
is the mean of each pin's earliest and latest arrival. The fakeram rows are taken at the fakeram clock
pins, at the outputs of their gates, so they contain the gates' delay and hold for the cycles in which
a gate is open.

======  =========  ====  =============  ===========  =========  =============
corner  sinks      pins  earliest (ps)  latest (ps)  mean (ps)  run
======  =========  ====  =============  ===========  =========  =============
SS      flops      6901  233.5          312.3        268.6      views on eco-9
SS      fakerams   10    187.0          235.0        212.6      views on eco-9
FF      flops      6901  162.6          226.6        184.5      views on eco-9
FF      fakerams   10    130.1          170.7        151.4      views on eco-9
======  =========  ====  =============  ===========  =========  =============

``make clock-arrivals`` measures the same tree per flop, on the SPEF of the views and without derates,
but with the BUFx4 of the constraints driving ``clk``, as in sign-off. Its figures are therefore
larger by that driver's delay. It checks the specification's limits and writes the per-flop
distribution by trunk region, the fakeram clock pins apart and the latest and earliest flops, into
``clock_distribution_ss.txt`` and ``clock_distribution_ff.txt`` in ``build/checks``.

======  ==========  ================  =========  ==============  ==============================  ==============
corner  earliest    insertion,        flop skew  fakerams,       latest flop (region)            run
        early (ps)  latest late (ps)  (ps)       late (ps)
======  ==========  ================  =========  ==============  ==============================  ==============
SS      255.6       334.8             79.1       217.8 to 257.4  ``u_front.buffer_beat[44]``     clock-arrivals
                                                                 (``clk_region_15``)             on eco-9
FF      171.0       235.0             64.0       145.2 to 179.1  ``u_front.buffer_beat[44]``     clock-arrivals
                                                                 (``clk_region_15``)             on eco-9
======  ==========  ================  =========  ==============  ==============================  ==============

The earliest flops lie in ``clk_region_24`` at SS (``u_front.grp_row[8]``) and in ``clk_region_18`` at
FF (``u_repair.r3_repair[1]``), both from clock-arrivals on eco-9.

To balance, the top clocks the registers that face the ACU's ports (the capture unit's, the DMA's and
the ISP's) at the arrival of the top's clock at the ``clk`` pin plus the flops' mean from
``insertion.txt``, at SS and at FF alike. The block's tree and a tree in the top scale differently
between the corners, so the top checks the balance at both. The timing models carry the tree as
minimum and maximum clock tree path arcs on ``clk``, which a top tree builder can take as the pin's
insertion delay (in OpenROAD, ``clock_tree_synthesis -insertion_delay``). The models also give the
capacitance of the ``clk`` pin at each corner.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's flops, as the interface document
states them. An input budget is the time from that arrival to the last change of the data at the pin,
and an output budget is the time that the top keeps between the data at the pin and the next such
arrival. The minimum is 0 on every port, so an input must not change before that arrival and an output
changes only after it. The capture unit, the DMA and the ISP meet these ports unretimed. Every output
comes from a register, and every stream input reaches its input buffer or port register through a few
gates.

==================================================  =========  =====  ========  ========
ports                                               direction  mode   max (ps)  min (ps)
==================================================  =========  =====  ========  ========
``s_lit_tdata``, ``s_lit_tuser``, ``s_lit_tlast``,  in         func   400       0
``s_lit_tvalid``
``s_lit_tready``                                    out        func   550       0
``s_dma_tdata``, ``s_dma_tuser``, ``s_dma_tlast``,  in         func   550       0
``s_dma_tvalid``
``s_dma_tready``                                    out        func   550       0
``m_res_tdata``, ``m_res_tuser``, ``m_res_tlast``,  out        func   450       0
``m_res_tvalid``
``m_res_tready``                                    in         func   550       0
``scan_in``                                         in         func   400       0
``scan_out``                                        out        func   450       0
``scan_in``                                         in         shift  4000      0
``scan_out``                                        out        shift  4500      0
==================================================  =========  =====  ========  ========

The constraints take the arrival at the flop nearest the mean at every corner as the reference of every
port delay. The sign-off run measures that mean with the constraints' BUFx4 on ``clk`` and their
derates, so it lies above the mean of ``insertion.txt``. A partner register that the top clocks later
or earlier than the mean shifts its port paths by the same amount, which the top counts inside its
budget. The flops on port paths lie within a window of the mean that the sign-off command limits to
50 ps at 1.0 GHz.

======  =================  ==============  =========
corner  mean arrival (ps)  port skew (ps)  run
======  =================  ==============  =========
SS      291.3              33.9            record-4
TT      228.6              34.9            record-4
FF      193.2              35.4            record-4
======  =================  ==============  =========

What the block leaves beyond the budgets is its own port slack, in ``func``:

==================  ==========  ===================================================  ===================
check               slack (ps)  worst path                                           run
==================  ==========  ===================================================  ===================
input setup at SS   +35.8       ``m_res_tready`` to ``u_out.entry_data[101]``        record-4
output setup at SS  +83.3       ``u_front.s_lit_tready`` to ``s_lit_tready``         record-4
input hold at FF    +11.2       ``s_lit_tdata[34]`` to ``u_front.buffer_beat[134]``  session on record-4
output hold at FF   +40.2       ``u_repair.divide_state[371]`` to ``scan_out[4]``    record-4
==================  ==========  ===================================================  ===================

The block's port timing was signed off with a BUFx4 driving every input and 10 fF on every output. Every
signal port but ``clk`` meets a port buffer near its pin (a BUFx4, in its SLVT flavour at ``m_res_tready``
and ``s_dma_tvalid``, and a BUFx12f at ``scan_en``). The table gives the largest distance from a pin's
centre to the centre of its buffer on each edge (in x plus y), read from the database of route-10 with
eco-9. The DMA pins lie over the fakeram ``u_rowbuf_1``, and their buffers stand in the channel beside
it. The buffers of the six DMA nets whose routed wire ran a detour over the fakeram (``s_dma_tdata[0]``,
``[30]``, ``[62]``, ``[101]``, ``[104]`` and ``[115]``) stand instead where that wire leaves the
fakeram's shadow, 20.2 to 31.2 um from their pins.

=================================  =====================  ======================  ===================
ports                              largest distance (um)  at                      run
=================================  =====================  ======================  ===================
west edge                          4.8                    ``s_lit_tdata[39]``     route-10 with eco-9
east edge                          5.4                    ``m_res_tdata[46]``     route-10 with eco-9
south edge                         3.7                    ``scan_in[0]``          route-10 with eco-9
north edge, in the channel         23.0                   ``s_dma_tdata[1]``      route-10 with eco-9
north edge, detoured nets          31.2                   ``s_dma_tdata[0]``      route-10 with eco-9
=================================  =====================  ======================  ===================

The timing models are written at the slew that this BUFx4 gives at each input pin with the pin's wire
in the block (11.0 to 25.2 ps at SS and 6.0 to 13.0 ps at FF on the views on eco-9), so their input
constraints hold for a BUFx4 at the pin. A stronger or weaker driver, or another load, changes the port
paths, and the models cover it only partly (see `What the views leave out`_).

Hold margin
-----------

Hold at FF is the block's thinnest margin. At FF the worst hold path ends at a data input of the
fakeram ``u_vecstore`` and is timed in ``func`` only, because the fakerams have no clock in ``shift``. The
repair round eco-9 left every hold endpoint above its hold margin of 10 ps on its own estimate, and
sign-off reads this one at +10.03 ps. The worst path between two flops ends on a scan input, which is
timed in ``func`` as well as in ``shift``. At SS and TT the worst hold paths start at lit inputs, and at FF
the worst path from an input port lies only 1.2 ps above the block's worst. The top must therefore hold
``s_lit_*`` until the block's mean clock arrival with margins of its own, because the block adds only
the slack in the fourth row below.

=======================================  =============  ========================================  ===================
figure                                   slack (ps)     path                                      run
=======================================  =============  ========================================  ===================
worst hold, both modes, at SS / TT       +21.2 / +13.5  at both ``s_lit_tdata[28]`` to            record-4
                                                        ``u_front.buffer_beat[178]``
worst hold, both modes, at FF            +10.0          ``u_strip.vs_wr_data[9]`` to              record-4
                                                        ``u_vecstore.u_macro/wd_in[9]``
                                                        (in ``func``)
worst hold between two flops at FF       +10.2          ``u_repair.divide_state[408]`` to         session on record-4
                                                        ``u_rowbuf_4.hold_data[6]``
                                                        (scan input)
worst hold from an input port at FF      +11.2          ``s_lit_tdata[34]`` to                    session on record-4
                                                        ``u_front.buffer_beat[134]``
worst hold into a fakeram at FF          +10.0          the path of the second row                record-4
=======================================  =============  ========================================  ===================

Flat timing at the top can read the block's hold a few ps worse than the block's own sign-off, since
the top's driver and slew at ``clk`` and its derates differ from those of the block's constraints. The top
cannot add cells inside the macro, so a flat run that reads hold below 0 inside the block goes back to
the block owner.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. Both of its edges pass through a two-flop
synchronizer (``acu_reset_sync``), so the reset acts only at rising edges of ``clk``, and ``clk`` must
run while ``rst_n`` is low. The minimum reset is ``rst_n`` low across 4 rising edges of ``clk`` (4 ns in
``func``, 40 ns at the 100 MHz of ``shift``), which covers the two synchronizer stages, the port
registers and the logic behind them even when the first sample goes metastable. A shorter
pulse may be missed or taken, so the top must keep ``rst_n`` free of glitches. After ``rst_n`` rises,
``s_lit_tready`` and ``s_dma_tready`` rise within 6 edges, and the first packet on ``m_res_*`` is a
status packet with the ``reset`` bit, which the ISP can use to find the start of the next subframe. The
interface document gives the behaviour edge by edge in its section Reset.

The constraints time ``rst_n`` by a maximum delay of 1 ns from the pin to the synchronizer and give it
no hold check.

Test
----

Scan is mux-scan. ``scan_en`` at 1 selects the scan input of every scan flop and opens every register
clock gate through its test pin, and it must be held at 0 in functional operation. The fakerams' gates
take ``~scan_en`` in their enable instead, so the fakerams see no clock edge in shift and keep their
contents through it. With ``scan_en`` at 0 the gates follow the access again, so a capture cycle can
read or write a fakeram at an address that was shifted in. The chains shift at 100 MHz (``shift``
mode). Every flop of the block is in a chain except the two flops of ``acu_reset_sync``. The scan flop
(SDFHx1) has only an inverted output, so the chain inverts at every flop, and a chain of odd length
gives its input inverted at ``scan_out``.

=====  ==============  ===============  =====  ============  =================
chain  from            to               flops  end to end    run
=====  ==============  ===============  =====  ============  =================
0      ``scan_in[0]``  ``scan_out[0]``  862    not inverted  scan-sim on eco-9
1      ``scan_in[1]``  ``scan_out[1]``  862    not inverted  scan-sim on eco-9
2      ``scan_in[2]``  ``scan_out[2]``  863    inverted      scan-sim on eco-9
3      ``scan_in[3]``  ``scan_out[3]``  862    not inverted  scan-sim on eco-9
4      ``scan_in[4]``  ``scan_out[4]``  862    not inverted  scan-sim on eco-9
5      ``scan_in[5]``  ``scan_out[5]``  863    inverted      scan-sim on eco-9
6      ``scan_in[6]``  ``scan_out[6]``  862    not inverted  scan-sim on eco-9
7      ``scan_in[7]``  ``scan_out[7]``  863    inverted      scan-sim on eco-9
=====  ==============  ===============  =====  ============  =================

The scan shift simulation shifted every chain of the final netlist, with ``rst_n`` held high, and
checked about twice its length of bits at ``scan_out`` (1,726 or 1,727) with no mismatch. It also
counts the clock edges at every fakeram clock pin while ``scan_en`` is high and fails on any. Shift with
``rst_n`` low was not simulated. The flow writes the flop order of each chain to ``scan_chains.txt``
when it stitches them, and the hand-off set does not contain it. ``scan_en`` is held constant in each
mode by the constraints, so no path from it is timed, and neither its two buffer trees (one for the
flops, one for the register gates' test pins) nor the inverter that feeds the fakerams' gates appears
in the models. The inverter's net spans the ten wrappers, and where it misses the slew limit the repair
round copies the inverter beside each gate, fed from the nearest leaf of the flops' tree. The top must
let ``scan_en`` settle before the next edge of ``clk`` after every change.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the flow's final database,
``6_final.odb``, and its layout ``6_final.gds``, and builds the flow up to them where they are missing.
``VIEWS_ODB`` and ``VIEWS_GDS`` select another database and its layout. With ``VIEWS_SPEF`` set empty, for
a database without detailed routing, neither the SPEF nor ``checksums.txt`` is written and the timing
models rest on parasitics estimated from the placement. OpenROAD runs on two threads and keeps its logs
in ``build/views/work``. Every step stops make when its input is missing or a command fails. Every text
view names its generator in its first line.

``make views-commit`` copies the set that the repository keeps into ``views/``. It refuses a set written
without the SPEF and any file of more than 20 MB.

======================  ======================================================================  =========
file in ``views/``      content                                                                 corner
======================  ======================================================================  =========
``acu.lef``             abstract from ``write_abstract_lef -bloat_occupied_layers``
``acu_ss.lib``          timing model, late arrivals at the outputs                              SS
``acu_ss_early.lib``    timing model, early arrivals at the outputs                             SS
``acu_ff.lib``          timing model, late arrivals at the outputs                              FF
``acu_ff_early.lib``    timing model, early arrivals at the outputs                             FF
``acu_func.sdc``        the block's functional constraints
``acu_shift.sdc``       the block's scan shift constraints
``insertion.txt``       clock insertion delay                                                   SS and FF
``acu_pins.csv``        pin order
``acu_supplies.csv``    supply pins
``checksums.txt``       size in bytes and SHA-256 of the four views below
======================  ======================================================================  =========

The requirements keep netlists, GDS and SPEF out of the repository. These four views therefore stay in
``build/views``, and the repository holds only their sizes and checksums:

=======================  ======================================================================
file in ``build/views``  content
=======================  ======================================================================
``acu.gds``              the flow's ``6_final.gds`` with the writer's dates cleared
``acu.v``                netlist without supply pins, taps, fillers and decaps
``acu_pg.v``             netlist of every instance, with ``VDD`` and ``VSS``
``acu.spef``             parasitics of the routed database, extracted with the kit's rules
=======================  ======================================================================

``make views`` rebuilds them from the database, and ``make accept`` refuses any of them whose size or
checksum differs from ``checksums.txt``. The GDS writer's date records are cleared and the SPEF's
``*DATE`` is set to the start of 1970, to keep the checksums free of the time of the run. No view is
written compressed.

SS is the kit's slow corner at 0.63 V and 100 C, FF its fast corner at 0.77 V and 0 C. ``acu.v`` is for
simulation and timing at the top, ``acu_pg.v`` for LVS. The SPEF is extracted once by OpenRCX with
``rcx_patterns.rules``, which has one corner, and it serves all four timing models. It is written only
from a database with detailed routing: the step stops when any net of two or more pins has no wire. For
flat timing at the top, ``acu.v`` is linked into the top's netlist, and the nets of ``acu.spef`` are moved
under the instance, with each port's node taken by the top's pin on that net. Read with ``read_spef
-path`` instead, the SPEF leaves the port nets without their wire in OpenSTA, because those nets belong to
the top.

The abstract obstructs M1 to M7 over the whole die, because the block uses those layers throughout. Its
pins are the signal pins on M4 and M5 at the edges and the M7 straps of ``VDD`` and ``VSS``. The exact
shapes would make an abstract of about 3 MB with nothing to route through.

The timing models of each corner are written in OpenROAD sessions of their own, with only that corner's
Liberty loaded (the LVT and SLVT cells that the flow lists for the corner and the two fakeram views), the
SPEF read, the clock propagated, and the functional constraints read from a copy without
``set_driving_cell`` and ``set_load``. The copy is needed because ``write_timing_model`` counts the
port's driving cell into every input arc and the port's load into every output arc, on top of the
tables' own slew and load. The output arcs are tables of load, so the outputs need no load of their own.
The setup and hold constraints at a model input are scalars, which hold for one input slew only. A first
session of the corner therefore reads the constraints' driving cell alone (``BUFx4_ASAP7_75t_L``) and
measures the slew that it gives at every data input over the pin's extracted wire, rising and falling,
minimum and maximum. The model session reads these slews as ``set_input_transition`` in place of the
driving cell.

``write_timing_model`` fills every output arc with the late arrival, because a Liberty arc carries one
delay table per edge. After writing the late model, the session reads the early and the late arrival at
every output with the derates off, and writes the early model as a copy of the late one in which each
output's delay tables are moved by that output's early-to-late difference. The input constraints, the
clock tree arcs and the pin capacitances are the same in both. The top reads the late models as its
maximum libraries and the early models as its minimum libraries (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA), so that its hold checks at the block's outputs see the block's early
clock and data paths. The clock pin carries the tree's delay as minimum and maximum clock tree path
arcs. ``VDD`` and ``VSS`` appear as input pins without arcs. ``insertion.txt`` is read in the same
sessions as the models, with the derates taken off.

``make views`` ends with two checks on the views it wrote. An OpenSTA session links ``acu.v`` against the
slow corner's cells without black boxes, requires the SPEF to annotate every driver that has a load, and
compares the netlist's ports with the pins of the abstract and of the two late models, by name and
direction. A KLayout script requires ``acu.gds`` to hold the single top cell ``acu`` inside the abstract's
outline, with no empty cell but the fakerams, which the kit ships as abstracts without layout. The early
models are compared with the other views by ``make accept`` only.

``make accept`` takes the views as the top level would. It copies the committed set from ``views/`` and
links the four large views from ``build/views``, and it works in ``build/accept``. A missing view, or a
large view whose size or checksum differs from ``checksums.txt``, stops it before any other step. Each of
the other steps must end in a verdict of its own, and a step that stops without one fails.

=======  ==============================================================================================
step     passes when
=======  ==============================================================================================
views    every committed view is present and the four large views match ``checksums.txt``
pins     ``acu.lef``, the four timing models, ``acu.v`` and ``acu_pg.v`` agree on the name, direction
         and width of every signal port, and ``acu_pins.csv`` and ``acu_supplies.csv`` give the
         abstract's pin shapes and straps
outline  ``acu.lef`` is the frozen die with its origin at the lower left corner, and ``acu.gds`` lies on
         it
top      in a test top built on the kit's technology LEF, every signal pin of the abstract is routed
         without violations and every M7 strap takes a via from the top's M8 grid
timing   at SS and at FF, every boundary path's setup and hold slack through the models lies within
         5 ps of its flat slack on ``acu.v`` and ``acu.spef``, either way
=======  ==============================================================================================

The timing step gives every stream bit a stand-in flop for the capture unit, the DMA or the ISP, clocked
ideally at the flops' mean arrival from ``insertion.txt``. Every input stand-in drives its pin through a
BUFx4 placed at the pin, the driving cell of the constraints. The models are read with ``read_liberty
-max`` and ``read_liberty -min`` as above, and neither view carries a derate. Run on the views on
eco-9, every step passed, and all 1,012 boundary checks lay within the bound. Every port but the DMA
inputs agrees within 0.46 ps, and every DMA input within 1.71 ps. The table gives the ports that differ by
more than 1.5 ps, from ``boundary.csv`` in ``build/accept``:

======================  ======  ==========================  =========================  ========
port                    corner  setup, model - flat (ps)    hold, model - flat (ps)    run
======================  ======  ==========================  =========================  ========
``s_dma_tdata[22]``     SS      -1.60                       +1.71                      accept-7
``s_dma_tdata[3]``      SS      -1.48                       +1.59                      accept-7
``s_dma_tdata[16]``     SS      -1.44                       +1.56                      accept-7
``s_dma_tdata[8]``      SS      -1.44                       +1.55                      accept-7
``s_dma_tdata[13]``     SS      -1.43                       +1.55                      accept-7
``s_dma_tdata[31]``     SS      -1.41                       +1.51                      accept-7
======================  ======  ==========================  =========================  ========

A Liberty input pin is one lumped capacitance, so the models give the top's BUFx4 a port net's wire as
one load, while flat timing sees the wire's resistance behind the pin. The models' setup is therefore
pessimistic at the DMA inputs and their hold optimistic by about the same amount. On route-10 with
eco-9 the DMA port nets run 5.4 to 31.1 um from their pins to the port buffers (see `Port timing`_). At
``s_dma_tdata[22]``, the port of the largest difference, the wire runs 19.1 um, the SPEF of the views
on eco-9 gives the net 4.05 fF and their SS model gives the pin 4.57 fF.

What the views leave out
------------------------

- The fakerams have a typical timing view only. The block's constraints derate their arcs by 10%, early
  and late, but the models carry no derate, so every arc through a fakeram is an estimate at both
  corners. The fakerams' power is their typical Liberty's with the share that the specification assigns
  added, so power and IR drop are estimates too.
- The models come out without the constraints' derates (5% early and late on cells and nets) and
  without clock uncertainty. The top applies its own OCV and uncertainty to the ``acu`` cell.
- Setup and hold constraints at the inputs are single values, written at the slew of a BUFx4 at each
  pin over the pin's wire in the block. Another driver, or a wire of the top ahead of the pin, gives
  another slew, which the models do not follow. A Liberty input pin has no wire model, so the top's
  driver sees the block's wire as one capacitance. At the DMA inputs the models differ from flat timing
  by up to 1.7 ps (``s_dma_tdata[22]``, see Views_). The output arcs are tables of load alone,
  and the models give no capacitance or slew limit on any pin.
- An early model differs from its late model in the output delay tables alone. Its output slews, input
  constraints and clock tree arcs are those of the late model. The pair was tried only with OpenSTA's
  ``read_liberty -min`` and ``-max``.
- Only the ``func`` mode is modelled. ``scan_en`` has no arcs, and shift mode is timed only flat, on
  ``acu.v`` and ``acu.spef`` with ``acu_shift.sdc``.
- ``rst_n`` has a setup arc from the maximum delay of the constraints and no hold arc.
- The models hold no power data, and the SPEF has one RC corner for all four models.
- The abstract shows no routing inside the block, and the top cannot route through it.
