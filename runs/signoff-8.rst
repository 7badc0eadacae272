Release run signoff-8 on route-10 with eco-9
============================================

``signoff run signoff/acu.toml -j 14 -D work=build/flow -D variant=eco --release`` at commit 531025e,
on the build of route-10 with eco-9 (runs/route-10.rst). That build was made from a clean checkout of
commit f2de6cf in a new build folder, and the commits after it change only the views, the records and
the documents, none of which the flow reads. The views were written from eco-9 and committed in 9134de2
before this run, and ``runs/signoff.csv`` holds record-4's figures.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        33 of 33 items passed, 206 s
   PASS  power        3 of 3 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 719 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=49239 power_mw=76.268 period_ns=1 setup_slack_ns=0.013144 hold_slack_ns=0.010032 timed_endpoints=28524 ...
   SIGNOFF PASS acu: 32 passed; not applicable: antenna, levels

Rebuilt held the committed views to the ones written from eco-9. Record compared the run's figures
with record-4's in ``runs/signoff.csv``. ``tb/pending`` was empty. The power figure is that of release
1.1's measurement: the run ``test=workload,seed=1``, the whole run, the typical corner, no ``[power]``
section. (Excerpt; the other checks passed as well.) The figures that the run prints equal record-4's.

``make checks`` and ``make accept`` were run on the same build before this run (runs/route-10.rst) and
not again. This is not a single ``make signoff`` from a clean checkout of 531025e. The steps were run
one by one on the build of f2de6cf so that the views could be committed between the repair round and
the second sign-off run.
