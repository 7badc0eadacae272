Repair round eco-4 on route-7 (not kept)
========================================

eco-4 was the third attempt on the acceptance miss at ``s_dma_tdata[3]`` (runs/accept-4.rst), and it
also aimed at more hold margin inside the block. It ran as ``make eco`` with an extended
``flow/acu/final_eco.tcl`` on the route-7 database of the release run (the clean checkout of commit
b265f50), with that run's sign-off parasitics. The extension is not committed, and the layout stays
route-7 with eco-3.

Cause and aim
-------------

The port net of ``s_dma_tdata[3]`` carries 69.4 um of wire for a span of 23.4 um from its pin to its
port buffer ``input88``. From the pin over ``u_rowbuf_1`` it runs down on M5 and M6 to y = 129.8 um,
east, and back up to the buffer at y = 152.3 um. The timing models give that wire to the top's driver as
one lumped capacitance, so a shorter route would have brought the model within the bound, as on its
neighbours (``s_dma_tdata[2]``: 23.8 um of wire for 23.6 um of span).

Flat timing at a top reads a block's hold 4 to 6 ps worse than the block alone, and route-7 with eco-3
has +3.3 ps at FF. The round was therefore to give every endpoint under 10 ps at FF delay cells on the
sign-off parasitics, and to route again every port net whose wire is more than 1.5 times its span plus
5 um. The new cells and the port nets were to share one incremental route.

What the round did
------------------

After the same swaps as eco-3 (37 cells to SLVT), the round found::

   [INFO FLW-0916] 0 slew or capacitance misses, 28 hold endpoints under 10 ps, 3 detoured port nets
   [INFO FLW-0917] detoured port net s_dma_tdata[100]: 23.7 um of wire for a span of 10.8 um
   [INFO FLW-0917] detoured port net s_dma_tdata[15]: 47.4 um of wire for a span of 19.7 um
   [INFO FLW-0917] detoured port net s_dma_tdata[3]: 69.4 um of wire for a span of 23.4 um

``repair_timing -hold -hold_margin 10`` took the worst hold endpoint from +4.35 to +10.02 ps with 14
delay cells. The cells were legalized with every other cell locked, and 31 nets lost their wires.

The router's first pass stopped after 12 minutes::

   [ERROR DRT-1231] Pin u_repair.centre_sum\[65\]$_DFFE_PP_/SE does not have access point

That pin is a scan_en leaf pin at (167.3, 21.9) um, far from the 28 endpoints that got delay cells
(the nearest lies 45 um away), as in eco-1. A
first try without ``pin_access`` and a second with it stopped on the same pin, and the second's pin
access had found an access point for every standard-cell pin (``#stdCellPinNoAp = 0``). The round then
destroyed the wires of that pin's net (``scan_en_tree_0_152_net``) and started the router again. The
router took all 500,949 guides and routed for 51 minutes, which is as long as route-7's own detailed
route:

==========  ==========
iteration   violations
==========  ==========
0           20,587
1           3,685
2           2,929
3           1,363
4           1,321
5 to 64     1,318
==========  ==========

From iteration 5 on the count stayed at 1,318, and from iteration 6 on each iteration took no time.
That is the count that the stopped first pass had already reached. Of the 1,318 markers, 1,194 are metal spacing, 76 are
shorts, 37 are end-of-line keep-outs and the rest are cut spacing. Of the spacing markers, 1,185
involve a clock net and 1,026 a rail, and 1,178 lie on M1 and M2 (390 and 788). Every clock net of the
tree carries the tree's non-default rule (555 nets under ``CTS_NDR_*``, double spacing). The round's
final lines were::

   worst slack max 12.18
   worst slack min 10.02
   [INFO FLW-0918] 0 hold endpoints under 10 ps after the round
   [INFO FLW-0919] port net s_dma_tdata[100] routed again: 23.3 um of wire, 23.7 um before
   [INFO FLW-0919] port net s_dma_tdata[15] routed again: 47.4 um of wire, 47.4 um before
   [INFO FLW-0919] port net s_dma_tdata[3] routed again: 69.1 um of wire, 69.4 um before

The slack figures are the round's own. They rest on the first sign-off run's parasitics for the nets
that kept their names and on none for the new ones, so they do not measure the new wires.

Outcome
-------

====================================  ==================  ==================
item                                  route-7 with eco-3  eco-4
====================================  ==================  ==================
router violations                     0                   1,318
hold endpoints under 10 ps at FF      28                  0 (round's own)
wire of ``s_dma_tdata[3]``            69.4 um             69.1 um
wire of ``s_dma_tdata[15]``           47.4 um             47.4 um
====================================  ==================  ==================

The layout is not kept because of the router violations, and no sign-off run judged it. Its views
were written once, and ``make accept`` on them failed on the same two checks as accept-4 (SS
``s_dma_tdata[3]``, setup -5.92 ps and hold +5.18 ps against the bound of 5 ps). Every other check
passed. Those views were then deleted, and the committed views are those of route-7 with eco-3.

The reroute settles the third attempt on the acceptance miss. Routed again with every other net, the
port net of ``s_dma_tdata[3]`` took the same way within 0.3 um. The
detour is therefore set by the tracks left over ``u_rowbuf_1``. It is not chance that a second route
would undo. M1 to M4 are blocked over the fakeram, and the pins of the DMA bus stand at 96 nm along the
north edge above it. The miss stays in ``signoff/pending`` with the figures of accept-4.

The repair round's buffering path has now run to its end once, but it did not give a clean route.
runs/eco-5.rst takes the next step.
