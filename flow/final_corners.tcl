# After the final report: the routed design at each corner on its own extraction, with the
# capacitance scaled as sign-off scales it, so that the flow's last figures read as sign-off's
# do. The stock report above reads one nominal extraction at both corners.

set root [file normalize [file join $::env(FLOW_SCRIPTS) ..]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef($corner) $::env(RESULTS_DIR)/6_final_$corner.spef
  set status($corner) $spef($corner).status
  file delete $spef($corner) $status($corner)
  exec sh -c "HANDOFF_ODB=$::env(RESULTS_DIR)/6_final.odb HANDOFF_RULES=$::env(RCX_RULES) HANDOFF_C_SCALE=$scale \
    HANDOFF_SPEF=$spef($corner) openroad -exit -no_init -no_splash -threads 4 $root/scripts/handoff_spef.tcl \
    > $::env(LOG_DIR)/6_report_extract_$corner.log 2>&1; echo \$? > $status($corner)" &
}

# Both extractions run side by side
foreach corner {slow fast} {
  while {![file exists $status($corner)]} {
    after 5000
  }
  set code [string trim [exec cat $status($corner)]]
  if {$code ne "0"} {
    error "final_corners.tcl: extraction at the $corner corner exited $code"
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
}

puts "final_corners.tcl: routed design on scaled extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  puts "final_corners.tcl: $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 3
}

# Electrical limits on the same extraction
puts "final_corners.tcl: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
  [sta::max_fanout_violation_count] fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
