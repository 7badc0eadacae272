Trial synthesis and the lane count
==================================

The RTL of commit 643c828 was synthesized by the flow's synthesis step at both permitted lane counts,
with the block's settings (LVT first, SLVT allowed, empty adder map, ``-noabc``, DFFHQx4 excluded), each in
a work folder of its own::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/acu/config.mk WORK_HOME=build/trial-l3 \
     VERILOG_TOP_PARAMS="LANES 3" synth

============  ============  ===============  =============================
``LANES``     cells         area (um2)       against 47,000 cells
============  ============  ===============  =============================
3             42,607        18,239           9.3% under
4             48,319        18,964           2.8% over
============  ============  ===============  =============================

The area includes the ten macros (12,992 um2). From ``synth_stat.txt`` at four lanes::

    48319  1.9E+04 cells
     6901 2.01E+03   DFFHQNx1_ASAP7_75t_L
       34    9.419   ICGx2_ASAP7_75t_L
   Chip area for module '\acu': 18963.655340

Four lanes come nearest the planned 47,000 cells, and they also give the planned 4 pixels a cycle, so
``LANES`` stays at 4. The count is 2.8% over the estimate, with nothing added or removed to reach it.

The three-lane design was also run against the model: ``make lanes3`` builds the top with ``LANES`` = 3,
generates the cases for three lanes into ``build/lanes3`` and runs six of the bench's tests on them. All six
passed at commit 644ba26, and the workload ran at 2.542 Gpix/s (72,521 cycles, against 49,239 at four
lanes), above the required 2.3. The same three-lane build fails on the four-lane cases at the third result
beat, since the offset trackers step through other columns, so the run tells the two apart.
