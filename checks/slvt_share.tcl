set odb $::env(SLVT_ODB)
set limit 25.0

if {![file exists $odb]} {
  puts "SLVT FAIL $odb is missing"
  exit 1
}
read_db $odb

# Taps, fill and decaps have no logic function, so they are left out of the count. Counting them would
# lower the share.
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "SLVT FAIL no standard cells in $odb"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-6s %6d  %5.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "$total logic cells, $physical physical cells left out"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share <= $limit} {
  puts [format "SLVT PASS %.2f%% of the logic cells, limit %.0f%%" $share $limit]
} else {
  puts [format "SLVT FAIL %.2f%% of the logic cells, limit %.0f%%" $share $limit]
  exit 1
}
