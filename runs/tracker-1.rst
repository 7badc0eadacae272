Offset tracker rounding, tracker-1
==================================

The offset tracker's update now rounds half up, ``off + (((r << 4) - off + 8) >>> 4)``, in ``acu_lane``
(every ``LANES``), in the reference model and in the interface's arithmetic table. Commit f2de6cf.

Bench before and after
----------------------

Before: a clean checkout of commit 5238f84 (release 1.2's records), with the locked files copied in
(the regenerated ``tests/cases/workload.res`` among them) and ``tb/pending`` left empty, ``make bench
CORES=4``::

   PASS  design       14 of 14 items passed, 10 s
   FAIL  bench        14 of 15 items passed, 27 s
           fail run/test=workload,seed=1: BENCH FAIL workload: result beat 73 differs (edge 1685),
           after: expected user 0 last 0 data 03d963db03e603fe mask ffffffffffffffff

After: commit f2de6cf, ``make function CORES=6``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 201 s

The mutant draw leaves survivors 13, 16 and 91, the same three as before the change
(``runs/mutants-1.rst``). Throughput is unchanged: 49,239 cycles, 3.743 Gpix/s.

``make cases`` regenerated every case file from the mended model. The new ``workload.res`` equals the
locked one byte for byte; the inputs and the index are unchanged.

Model tests before and after
----------------------------

``test_tracker_settles_on_a_steady_residual`` is new: ratio 0 and lit pixels of 1 give ``r`` = 1 at
every pixel with no motion. The tracker steps 0, 1, ..., 9 and stays at 9; row 0 columns 0 to 31 are
0x0001 and every later word of the two rows is 0x0000 with four lanes, and the first 0x0000 is at row 0
column 22 with three. The tracker's direct definition in ``test_tracker_direct_formula`` and in the
stream test's ``direct_words`` now rounds ``r - off/16`` half up.

With the model's tracker put back to the old rule for one run, ``pytest model`` failed 12 of 88 tests,
the new steady-residual test, the direct-formula test, both stream tests, four lit-fault tests and four
case-file tests among them. With the mended model all 88 pass.
