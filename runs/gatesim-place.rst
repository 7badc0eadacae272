Gate-level runs on the placed netlist
=====================================

The sign-off command's gate-level check was run on the synthesized netlist and on the netlist of the
placed database of place-1 (with its scan flops and chains), at commit 28485f2, by pointing the final
database at the placed stage::

   signoff run signoff/acu.toml -j 4 --only gatesim -D stage=3_place --out build/signoff-gatesim-place

It runs every bench run on both netlists from three random starts and from all ones, with cells from
Liberty and no delay::

   PASS  gatesim      24 of 24 items passed, 313 s
      synth/test=crop32,seed=1 pass - passes from seed1, seed2, seed3, ones
      final/test=crop32,seed=1 pass - passes from seed1, seed2, seed3, ones
      final/test=crop32,seed=2 pass - passes from seed1, seed2, seed3, ones

The two crop32 runs are the 32-row crop under random back-pressure of up to 50% duty, matched beat for
beat to the model. The placed netlist is not the final one: the clock tree, its repair buffers and
routing come after it, and the check must be repeated on the routed database.
