Clock tree run cts-1
====================

The first clock tree on the placed design of place-1, with the stock tree builder, BUFx24 root and sink
buffers, and the fakeram clock pins taken off the tree before it and hung on the nearest register leaf
after it. The tree builder saw the 34 gated nets of the clock gates, the largest being the fetch's pick
stage (545 sinks) and the repair unit's divide stage (572)::

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 748 sinks.
   [INFO CTS-0010]  Clock net "u_fetch.pick_clk" has 545 sinks.
   [INFO CTS-0010]  Clock net "u_repair.divide_clk" has 572 sinks.

Register clock arrivals at SS ran from 282 to 390 ps, a skew of 108 ps against the limit of 80, most of
the spread lying under the clock gates. The hold repair after the tree then inserted buffers until it
reached its limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10782 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with a hold TNS of about -85 ns at FF. The run failed, and the stage is not in the committed flow. Two
causes are plain from the reports: the gated branches are balanced coarsely against the free ones, and
every fakeram input needs about 50 ps of hold at each corner, which across the ten macros' 1,400 or so
inputs alone asks for thousands of buffers when the macro clocks arrive late. The next run takes the
tree's wire model from M5, balances the gated branches, and clocks the macros early enough for their
inputs' hold.
