# setup and hold at one corner on a database: TIMING_ODB, TIMING_CORNER (slow or fast), TIMING_MODE
# (func or shift), TIMING_REPORT; parasitics are estimated from the placement
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set corner_tag [dict get {slow SS fast FF} $corner]

foreach vt {L SL} {
  set vt_name [dict get {L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner_tag}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner_tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $::env(TIMING_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
read_sdc constraints/acu_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "corner $corner mode $mode tree $::clock_tree_built"
puts $report [format "setup wns %.1f ps tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(TIMING_REPORT)
