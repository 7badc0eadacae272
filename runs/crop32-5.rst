Crop run on the final netlist, crop32-5
=======================================

The gatesim check of record-4 ran every bench run on the final netlist of route-10 with eco-9 (the
netlist of the repair round, with the mended tracker; cells from Liberty, no delays), from three random
start states and from all ones. Two of them are the 32-row crop under random back-pressure
(``test=crop32``, bench seeds 1 and 2), set up as in crop32-2: every 256 edges the ISP model draws how
many eighths of the edges it holds ``m_res_tready`` low, from 0 to 4, so the duty of back-pressure runs
from 0 to 50%, and the lit and DMA sources send with random gaps.

=====  ===========  ========  =========  ==================  ================  ======  =====================
seed   start state  lit in    DMA in     result beats out    checked vs model  edges   result port stalls
=====  ===========  ========  =========  ==================  ================  ======  =====================
1      seed1..3     15,362    7,801      15,364              15,364            40,072  3,782, up to 17 edges
1      ones         15,362    7,801      15,364              15,364            40,072  3,782, up to 17 edges
2      seed1..3     15,362    7,801      15,364              15,364            39,171  3,287, up to 11 edges
2      ones         15,362    7,801      15,364              15,364            39,171  3,287, up to 11 edges
=====  ===========  ========  =========  ==================  ================  ======  =====================

The bench compares every result beat, data, ``tuser`` and ``tlast``, with the model's in order and
fails on the first that differs or on a beat too many or too few, so no pixel was lost or repeated in
any of the eight runs. The log of seed 2 from all ones::

   bench crop32: case crop32, seed 2, period 1.000 ns, 1 subframes, 15362 lit, 7801 dma, 15364 result beats
   bench crop32: 15364 result beats checked, 0 resets, 39171 edges
   bench crop32: 3287 stalls up to 11 edges, at most 4 lit and 2 dma beats taken from the third edge
   BENCH PASS

The figures equal those of crop32-4 on eco-8's netlist. The stimulus depends on the seed alone, and
the result files of the case were generated again by the mended model, so the beats compared are the
new rounding's. The runs have no cell or wire delay, so they show function under back-pressure and
not timing. All 24 gatesim runs of record-4 passed.
