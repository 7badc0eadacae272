# fakeram clocks on the nearest leaf of the register tree
foreach inst [acu_macros] {
  set clock [$inst findITerm clk]
  set leaf [acu_nearest_clock_leaf $clock]
  $clock connect $leaf
  utl::info FLW 907 "[$inst getName] clocked from [$leaf getName]"
}

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(ACU_SDC)
estimate_parasitics -placement

# timing repair with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
