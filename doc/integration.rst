Integration notes
=================

The ACU is handed to chip integration as a flat hard macro with one clock, one reset and three
AXI4-Stream ports. This page gives what the top level needs beyond the interface document. The hand-off
views are not built yet, so the figures below are those of the latest runs and are marked as such.

Outline and pins
----------------

The die is 249.264 x 157.41 um (core 244.944 x 153.09 um inside a 2.16 um margin). Signal pins sit on M4
(east and west edges) and M5 (north and south edges).

======  ==================================================================
edge    pins
======  ==================================================================
west    ``s_lit_*``, below the vector store
north   ``s_dma_*``, over the north-west corner
east    ``m_res_*``, above the line buffers
south   ``clk`` at the middle of the edge, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` beside it
======  ==================================================================

The pin order within each edge is written by ``flow/acu/pins.tcl`` and frozen with the outline. The
block's supply pins are its M7 straps, ``VDD`` and ``VSS``. Signals use M2 to M7, so the top can route
over the block on M8 and M9 only.

Timing
------

The port budgets count from the mean clock arrival at the block's registers, as the interface document
states them: inputs 400 ps (``s_lit_*``) and 550 ps (``s_dma_*``, ``m_res_tready``), outputs 450 ps
(``m_res_*``) and 550 ps (``s_lit_tready``, ``s_dma_tready``), minimum 0 on all. The capture unit, the DMA
and the ISP meet these ports unretimed. Every output comes from a register, and every stream input reaches
its input buffer or port register through a few gates.

The clock insertion delay is the figure the top must balance against. After global routing the latest
register is clocked at 393.9 ps at SS and 273.1 ps at FF, the earliest 52 to 54 ps sooner (run grt-1,
global-route parasitics), which is past the 350 ps limit at SS and will change with the next tree. The
timing views will give the final figures for each corner, written in a session of its own per corner.

``rst_n`` is asynchronous and passes through a two-flop synchronizer. It must stay low across four
rising edges of ``clk``. After every reset the block sends a status packet with the reset bit before any
result row, which the ISP can use to find the start of the next subframe.

Test
----

``scan_en`` selects shift in every scan flop and opens every clock gate. The eight chains run from
``scan_in[k]`` to ``scan_out[k]`` through 862 or 863 flops each, inverting at every flop, and shift at
100 MHz (``shift`` mode). ``scan_en`` must be held at 0 in functional operation.

Views
-----

========================  =====================================================  ===========
view                      source                                                 state
========================  =====================================================  ===========
GDS                       ``make final``, ``6_final.gds``                        not built
LEF                       abstract of the final database                         not built
Liberty, SS and FF        one timing view per corner, each in a session of its own  not built
netlist                   the final netlist of the routed database               not built
SPEF                      extracted by the sign-off command for each corner      not built
SDC                       ``constraints/acu_func.sdc`` and ``acu_shift.sdc``     available
========================  =====================================================  ===========

The memories inside the block have a typical timing view only, which the block's constraints derate by
10%. Every figure that rests on them is an estimate.
