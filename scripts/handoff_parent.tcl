# The integration SDC in a small parent, read by OpenSTA with the block's timing model at one corner
# Usage: PARENT_CORNER=slow PARENT_MODE=func PARENT_BLACK_BOX=0 PARENT_LATENCY=0 PARENT_CLK_PERIOD=11.111 PARENT_REQUIRE_MET=1
#        PARENT_NETLIST=parent.v PARENT_SDC=crozon_fep_integration.sdc PARENT_MODEL=crozon_fep_slow.lib
#        sta -exit scripts/handoff_parent.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(PARENT_CORNER)

# Kit cells at this corner, the block's model
set variable [string toupper $corner]_LIB_FILES
set libraries [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk \
  --eval "corner-libraries: ; @echo \$($variable)" corner-libraries]
read_liberty [lindex $libraries 0]
read_liberty $::env(PARENT_MODEL)
read_verilog $::env(PARENT_NETLIST)
link_design crozon_parent

# Parent clocks. With ideal clocks OpenSTA takes the model's tree path off its arcs, so a parent
# register clocked at the pin edge stands level with the block's registers, and a latency makes it
# that much later. A balanced parent has propagated clocks instead: the model adds the block's tree,
# and each parent register is clocked at its clock's mean arrival in the block (PARENT_LATENCY_FILE).
set period $::env(PARENT_CLK_PERIOD)
create_clock -name parent_clk -period $period [get_ports clk]
create_clock -name parent_hclk -period [expr {2 * $period}] [get_ports hclk]
if {$::env(PARENT_LATENCY) eq "balanced"} {
  set latency {}
  set in [open $::env(PARENT_LATENCY_FILE)]
  foreach {clock value} [read $in] {
    dict set latency $clock $value
  }
  close $in
  set_propagated_clock [all_clocks]
  foreach pin [get_pins {drive*/CLK capture*/CLK}] {
    set port [get_full_name [get_nets -of_objects $pin]]
    set_clock_latency [dict get $latency $port] $pin
  }
  set latency_label "balanced (clk [dict get $latency clk], hclk [dict get $latency hclk])"
} else {
  set_clock_latency $::env(PARENT_LATENCY) [get_pins {drive*/CLK capture*/CLK}]
  set latency_label $::env(PARENT_LATENCY)
}
set_false_path -from [get_ports rst_n]

set crozon_fep_instance u_fep
set crozon_fep_mode $::env(PARENT_MODE)
set crozon_fep_clk parent_clk
set crozon_fep_hclk parent_hclk
set crozon_fep_black_box $::env(PARENT_BLACK_BOX)
source $::env(PARENT_SDC)

# Every capture register of the parent and every block input must be timed
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
check_setup -verbose -unconstrained_endpoints
puts [format "parent %s %s black_box=%s latency=%s: setup %.3f ns, hold %.3f ns" $corner $crozon_fep_mode \
  $crozon_fep_black_box $latency_label $setup $hold]

if {$::env(PARENT_REQUIRE_MET) && ($setup < 0 || $hold < 0)} {
  error "handoff_parent.tcl: the parent misses timing with its registers clocked $latency_label after the pin"
}
