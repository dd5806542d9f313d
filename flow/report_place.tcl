# Placement summary: slack at the slow corner, cell counts and utilization.
# Run by 'make place-report' through the flow's own environment.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "\nSetup at the slow corner, hold at both"
puts [format "setup: WNS %.3f ns, TNS %.2f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "hold (before the clock tree): WNS %.3f ns, TNS %.2f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

puts "\nWorst setup endpoints"
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3

# Cell counts by kind
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_sdf* $name]} {
    set kind "scan flop"
  } elseif {[string match sg13g2_df* $name]} {
    set kind "plain flop"
  } elseif {[string match sg13g2_*lgcp* $name]} {
    set kind "clock gate"
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    set kind "buffer or inverter"
  } elseif {[regexp {^sg13g2_tie} $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}
puts "\nCells"
dict for {kind count} $counts {
  puts [format "  %-20s %7d %12.0f um2" $kind $count [dict get $areas $kind]]
}
report_design_area
