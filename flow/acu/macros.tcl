set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
lassign [acu_core_box] core_lx core_ly core_ux core_uy

set rowbuf [[acu_find_inst u_rowbuf_0.u_macro] getMaster]
set rowbuf_width [acu_um [$rowbuf getWidth]]
set rowbuf_height [acu_um [$rowbuf getHeight]]
set vecstore [[acu_find_inst u_vecstore.u_macro] getMaster]
set vecstore_width [acu_um [$vecstore getWidth]]
set vecstore_height [acu_um [$vecstore getHeight]]
set north [expr {$core_uy - $rowbuf_height}]

# The core is 153 um tall, short of two fakerams, so every fakeram takes its own stretch of the width.
# Macros whose pins face each other share one channel, and back-to-back macros abut.

# vector store in the north-west corner under the DMA pins, sharing its pin channel with row buffer 0
acu_place_macro u_vecstore.u_macro $core_lx [expr {$core_uy - $vecstore_height}] MY
set x [expr {$core_lx + $vecstore_width + $channel}]
acu_place_macro u_rowbuf_0.u_macro $x $north R0
set x [expr {$x + $rowbuf_width}]

# row buffers 1 to 6 along the north edge, in pairs whose pins face one channel
foreach {west east} {1 2 3 4 5 6} {
  acu_place_macro u_rowbuf_$west.u_macro $x $north MY
  set x [expr {$x + $rowbuf_width + $channel}]
  acu_place_macro u_rowbuf_$east.u_macro $x $north R0
  set x [expr {$x + $rowbuf_width}]
}

# line buffers in the south-east corner, beside the repair logic and ahead of the result pins
set x [expr {$core_ux - 2 * $rowbuf_width - $channel}]
acu_place_macro u_linebuf_0.u_macro $x $core_ly MY
acu_place_macro u_linebuf_1.u_macro [expr {$core_ux - $rowbuf_width}] $core_ly R0

acu_check_macros $halo $channel
acu_block_narrow_channels $halo $channel
