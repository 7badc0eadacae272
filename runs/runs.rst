Runs
====

One line a run that decided something. Slack is at SS (setup) and FF (hold) in ``func``, with
parasitics estimated from placement and ideal clocks before the tree. Area is that of the standard
cells.

===========  ========  ==========  =========  =========  ==============  ========  =====  ===========  =========================================
run          commit    stage       WNS (ps)   TNS (ps)   hold WNS (ps)   overflow  DRC    area (um2)   outcome
===========  ========  ==========  =========  =========  ==============  ========  =====  ===========  =========================================
trial-l4     643c828   synthesis   n/a        n/a        n/a             n/a       n/a    5,971        48,319 cells, ``LANES`` stays 4
trial-l3     643c828   synthesis   n/a        n/a        n/a             n/a       n/a    5,247        42,607 cells
place-1      e6acebb   placement   +46.7      0          -14.9 (FF)      n/a       n/a    6,213 synth  floorplan and placement accepted
cts-1        e6acebb   clock tree  n/a        n/a        -85,000 (FF)    n/a       n/a    n/a          tree missed skew, hold repair stopped
===========  ========  ==========  =========  =========  ==============  ========  =====  ===========  =========================================

Records: ``trial-synthesis.rst``, ``place-1.rst``, ``cts-1.rst``.
