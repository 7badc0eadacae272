Acceptance run accept-4 on route-7 with eco-3
=============================================

``make accept`` on the views of route-7 with eco-3, made by ``make views-commit`` in the clean checkout of
commit 5d8fb3e after its ``make signoff`` (the views of commit b265f50), with the GDS, netlists and
SPEF of that build held to their checksums, 81 seconds::

   ACCEPT PASS views: 11 committed files, 4 by checksum
   ACCEPT PASS pins: acu.lef, the four timing models, acu.v and acu_pg.v agree on 272 signal pins, the tables on their shapes
   ACCEPT PASS outline: acu.lef is the frozen die and acu.gds lies on it
   ACCEPT PASS top: every signal pin routed and every supply pin joined in a test top with the kit's technology LEF
   ACCEPT FAIL timing: SS s_dma_tdata[3] setup: model slack 690.33 ps, flat 696.11 ps, -5.78 ps against a bound of 5.0
   ACCEPT FAIL timing: SS s_dma_tdata[3] hold: model slack 229.33 ps, flat 224.27 ps, +5.06 ps against a bound of 5.0

The timing step's summary, model minus flat by corner, unit, direction and check (253 boundary paths a
corner, stand-ins at 257.3 ps at SS and 174.2 ps at FF)::

   timing: corner unit     ports   check paths worst flat worst model model - flat over  largest at
   timing: SS     capture  input   setup    51     527.30      527.27   -0.1  +0.0    0  s_lit_tdata[21]
   timing: SS     capture  input   hold     51     135.37      135.61   +0.2  +0.3    0  s_lit_tdata[21]
   timing: SS     dma      input   setup   132     542.61      542.41   -5.8  -0.1    1  s_dma_tdata[3]
   timing: SS     dma      input   hold    132     179.22      179.67   +0.3  +5.1    1  s_dma_tdata[3]
   timing: SS     isp      output  setup    67     738.57      738.62   +0.0  +0.1    0  m_res_tdata[53]
   timing: SS     isp      output  hold     67      75.15       75.08   -0.1  +0.0    0  m_res_tdata[16]
   timing: FF     capture  input   setup    51     693.31      693.28   -0.1  +0.0    0  s_lit_tdata[21]
   timing: FF     capture  input   hold     51      73.46       73.58   +0.1  +0.2    0  s_lit_tdata[21]
   timing: FF     dma      input   setup   132     698.86      698.70   -4.1  -0.1    0  s_dma_tdata[3]
   timing: FF     dma      input   hold    132      87.15       87.37   +0.2  +3.8    0  s_dma_tdata[3]
   timing: FF     isp      output  setup    67     849.46      849.49   -0.0  +0.1    0  m_res_tdata[53]
   timing: FF     isp      output  hold     67      36.51       36.41   -0.1  -0.1    0  m_res_tdata[16]

(The single-port rows, the readys and their valids, all lie within 0.2 ps and are left out here.)

With the port buffers beside their pins (runs/route-7.rst), the lit inputs that missed in accept-3 by
up to 11.1 ps now agree within 0.3 ps, and every port but the DMA inputs within 0.3 ps. Two of the
1,012 checks lie beyond the bound, both at SS on ``s_dma_tdata[3]``; the next largest is
``s_dma_tdata[15]`` at 2.6 ps, and every other DMA input lies within 2.3 ps.

``s_dma_tdata[3]``'s pin lies over the fakeram ``u_rowbuf_1``, and its port buffer ``input88`` stands
in the channel beside it, 23.3 um away. In the SPEF of ``make views`` the port net carries 12.6 fF
(the model's pin capacitance reads 13.16 fF at SS), against about 5 fF for its neighbours at the same
distance, so the router took it a longer way. The cause is the one of accept-3 on a smaller wire: the
Liberty pin gives the top's driver that wire as one lumped capacitance.

Attempts on this miss: accept-1 (the models as written, 536 checks over), accept-2 (input slews from the
driver, early models for hold; 8 over on route-5), accept-3 (the same on route-6; 8 over, 11.1 ps), and
this one at the cause in the layout (2 over, 5.8 ps). A third change, a per-pin correction of the
models' input constraints by the difference between the lumped and the distributed wire, or a reroute
of this one net by ECO, was not made. The miss stays in ``signoff/pending`` with these figures. Until it is closed, the top times ``s_dma_tdata[3]`` flat or keeps 6 ps more hold margin on
it.
