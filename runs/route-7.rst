Port buffers at the pins, runs place-10 to eco-3
================================================

Cause
-----

``make accept`` on route-6 (runs/accept-3.rst) left 8 boundary checks beyond its 5 ps bound, on
``s_lit_tdata[28]``, ``[30]`` and ``[32]``. In the flat session of that run the stand-in's BUFx4 drove
17.4 fF into ``s_lit_tdata[30]``, and the wire from the pin to the port buffer ``input182`` added
32.8 ps at SS (slew 65.5 ps at the driver, 117.8 ps at the buffer). The port buffers that the flow's
``buffer_ports`` inserts before global placement had been placed where the placer balanced their wires:
measured from the pin on route-6's final database, 96 of the 271 signal ports had their first cell
more than 20 um inside the block, up to 86 um (``s_lit_tdata[32]``), and the DMA inputs had hold cells on
the port net itself. A Liberty input pin is one lumped capacitance, so the model gave the top's driver
the whole wire as load without its resistance.

Fix
---

``acu_place_port_buffers`` (flow/lib/acu.tcl), called in the placement hook after global placement,
puts every port buffer beside its pin inside the core, and sets its port net dont_touch so that no later
repair puts a cell between the pin and the buffer. The clock stays unbuffered to the root buffer at the
core's centre, as planned, and ``scan_en`` keeps its own buffer beside the port. The step fails on a
signal port without a port buffer.

place-10: BUFx2 at the pins
---------------------------

With the stock BUFx2 left in place, the flow's own slack at the end of global routing read -17.8 ps
(route-6: -0.5 ps). An OpenSTA session on the global-route parasitics of that database put the worst
path on ``s_dma_tvalid``: its port buffer, now at the pin, drove the 16.9 fF wire that the top's driver
had driven before::

   input158/Y (BUFx2_ASAP7_75t_L)   fanout 4, 16.9 fF, slew 83.6 ps, 49.2 ps
   _76188_/B (NAND2x2_ASAP7_75t_SL) wire 24.6 ps, slew 107.9 ps
   ...
   u_strip.buffer_beat[153]$_DFFE_PP_/D                      slack -10.7 ps

place-11: BUFx4 at the pins
---------------------------

BUFx4 has the input capacitance of BUFx2 (0.53 fF at SS against 0.52) and twice its drive, so the
step makes every port buffer a BUFx4 (commit 5d8fb3e). The flow's slack at the end of global routing
read -4.0 ps, on the internal path ``u_strip.row[1]`` to ``u_strip.rb_wr_data[56]``, with no overflow
(15.6% of the routing resource used). The clean checkout's ``make signoff`` of the same commit repeated
this figure exactly (-4.050 ps), and routed it as route-7.

===========================================  ================  ==================
figure                                       route-6           route-7
===========================================  ================  ==================
first cell beyond 20 um of its pin           96 of 271         20 of 271 (DMA)
first cell from the pin, lit / results       up to 86 / 46 um  up to 4.7 / 5.0 um
first cell from the pin, DMA                 up to 63 um       up to 23.6 um
Liberty input capacitance, median / largest  3.29 / 17.5 fF    1.13 / 13.2 fF
hold cells at the tree stage / global route  2,167 / 133       1,916 / 155
HB cells in the final layout                 2,461             2,348
buffers of the repair at global route        444 in 198 nets   374 in 162 nets
flow's slack at the end of global routing    -0.5 ps           -4.0 ps
===========================================  ================  ==================

The DMA pins lie over the row-buffer fakeram ``u_rowbuf_1`` (pins at x 45 to 58 um on the north
edge, the fakeram reaching the core's top), so their buffers stand in the 14 um channel between it and
``u_rowbuf_2``, up to 23.6 um from the pin. The pins are frozen.

route-7
-------

Detailed routing of the clean checkout, ten threads, 51 minutes, eight iterations::

   [INFO DRT-0199]   Number of violations = 18655.
   [INFO DRT-0199]   Number of violations = 2387.
   [INFO DRT-0199]   Number of violations = 1548.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The first sign-off run of ``make signoff`` on it passed every check but rebuilt, which has no views to
compare before the repair round and ``make views``: setup +1.6 ps at SS and hold +3.3 ps at FF, no pin
over the slew or capacitance limit.

eco-3
-----

``make eco`` on that run's parasitics swapped 37 cells on setup paths to SLVT and found no slew or
capacitance miss, so every wire stayed as routed (the round's own figures)::

   worst slack max 3.40
   [INFO FLW-0911] 0 drivers of slew misses swapped to SLVT
   [INFO FLW-0912] 37 cells on setup paths swapped to SLVT
   worst slack max 12.18
   [INFO FLW-0913] no slew or capacitance misses after the swaps; the wires stay as routed

The second sign-off run gave setup +10.4 ps at SS and hold +3.3 ps at FF, and failed only rebuilt, on
the models, insertion figures and checksums of route-6's views. ``make views-commit`` from this build
went into commit b265f50; the whole run on that commit is signoff-5, and the acceptance run accept-4.

The buffering path of the repair round again had nothing to do, so it has still not ended in a routed
database.
