# The tree builder gives macros a tree of their own, which clocked SRAMs well ahead of the flops beside them.
# Their clock pins are therefore taken off clk here and hung on the register tree once it is built.
foreach inst [acu_macros] {
  [$inst findITerm clk] disconnect
}
