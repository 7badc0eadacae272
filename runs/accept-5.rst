Acceptance run accept-5 on route-7 with eco-6
=============================================

``make accept`` on the views of route-7 with the repair round eco-6 (runs/eco-6.rst), made by ``make
views`` and ``make views-commit`` from the round's database and committed in f50f7df, with the GDS,
netlists and SPEF of ``build/views`` held to their checksums, 104 seconds::

   ACCEPT PASS views: 11 committed files, 4 by checksum
   ACCEPT PASS pins: acu.lef, the four timing models, acu.v and acu_pg.v agree on 272 signal pins, the tables on their shapes
   ACCEPT PASS outline: acu.lef is the frozen die and acu.gds lies on it
   ACCEPT PASS top: every signal pin routed and every supply pin joined in a test top with the kit's technology LEF
   ACCEPT PASS timing: 1012 boundary checks at SS and FF agree within 5.0 ps
   ACCEPT PASS: the top level accepts these views

The timing step's summary, model minus flat by corner, unit, direction and check (253 boundary paths a
corner, stand-ins at 258.9 ps at SS and 175.5 ps at FF)::

   timing: corner unit     ports   check paths worst flat worst model model - flat over  largest at
   timing: SS     capture  input   setup    51     512.17      512.13   -0.1  +0.0    0  s_lit_tdata[21]
   timing: SS     capture  input   hold     51     144.01      144.24   +0.2  +0.3    0  s_lit_tdata[21]
   timing: SS     dma      input   setup   132     541.61      541.40   -2.0  -0.1    0  s_dma_tdata[3]
   timing: SS     dma      input   hold    132     179.99      180.44   +0.3  +2.1    0  s_dma_tdata[3]
   timing: SS     isp      output  setup    67     737.32      737.38   +0.0  +0.1    0  m_res_tdata[16]
   timing: SS     isp      output  hold     67      76.11       76.04   -0.1  +0.0    0  m_res_tdata[16]
   timing: FF     capture  input   setup    51     692.76      692.73   -0.1  +0.0    0  s_lit_tdata[21]
   timing: FF     capture  input   hold     51      79.19       79.30   +0.1  +0.2    0  s_lit_tdata[21]
   timing: FF     dma      input   setup   132     697.99      697.83   -1.7  -0.1    0  s_dma_tdata[3]
   timing: FF     dma      input   hold    132      88.04       88.26   +0.2  +1.8    0  s_dma_tdata[3]
   timing: FF     isp      output  setup    67     848.57      848.60   -0.0  +0.1    0  m_res_tdata[53]
   timing: FF     isp      output  hold     67      37.29       37.20   -0.1  -0.1    0  m_res_tdata[16]

(The single-port rows, the readys, lie within 0.2 ps and are left out here.)

``s_dma_tdata[3]``, which missed the 5 ps bound in accept-4 (setup -5.78 ps, hold +5.06 ps at SS), now
differs by -2.0 and +2.1 ps at SS and -1.7 and +1.8 ps at FF. Its port buffer stands where the routed
wire leaves the shadow of ``u_rowbuf_1``, and the port net carries 43.6 um of wire and 5.65 fF, against
69.4 um and 12.6 fF before. It is still the largest difference of the run: a Liberty input pin remains
one lumped capacitance, and this port net is still the longest of the DMA inputs.

The four earlier attempts on this class of miss are accept-1 to accept-4 (input slews and early models,
then port buffers beside their pins) and eco-4 (a reroute alone, runs/eco-4.rst). The check was seen to
fail on bad views in accept-1 (a pin moved, an arc dropped), and it failed on real views in accept-2
to accept-4.
