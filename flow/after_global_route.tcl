# After global route: what detailed routing will start from, on the global-route parasitics that
# the stage has just estimated. The worst slew and capacitance are given as their slack's share of
# the limit, which the repair's margins keep at 20% or more.

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Slack by corner
foreach corner {slow fast} {
  puts "after_global_route.tcl: $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 3
}

# Electrical limits
set slew_share [expr {100.0 * [sta::max_slew_check_slack_limit]}]
set cap_share [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
puts "after_global_route.tcl: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
  violations; worst slew slack [format %.1f $slew_share]% of its limit, worst capacitance slack [format %.1f $cap_share]%"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
