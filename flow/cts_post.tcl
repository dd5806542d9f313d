# After the register tree: the early macro branch, the register tree's root delay, the SDC
# again with the built tree, then timing repair at both corners (specification, Timing plan).
#
# The branch taps the clk port ahead of the register tree and reaches the sixteen macro clock
# pins through a balanced tree of our own: a root beside the clk pin, repeaters along the central
# channel to its middle, then two mid-level buffers and one buffer for each macro column, each
# driving the four clock pins of its column. The register tree then gets delay cells at its root
# until its mean arrival at the slow corner leads the macros by LEAD_TARGET_NS.

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set lead_target $::env(MACRO_LEAD_NS)

proc ::um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer of MASTER at x, y (um), input on IN_NET, output on a new net NAME_net
proc ::branch_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [::um $x] [::um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm X] connect $out_net
  return $out_net
}

proc ::iterm_center {iterm} {
  set box [$iterm getBBox]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# Macro clock pins by column: columns are the distinct x positions of the macros
set columns {}
foreach entry $::macro_clock_iterms {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] inst_x inst_y
  dict lappend columns $inst_x [$inst findITerm $pin]
}
if {[dict size $columns] != 4} {
  error "cts_post.tcl: the macros stand in [dict size $columns] columns, expected 4"
}

set core [$block getCoreArea]
set channel_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $microns}]
set column_x {}
foreach inst_x [lsort -integer [dict keys $columns]] {
  set sum 0.0
  foreach iterm [dict get $columns $inst_x] {
    set sum [expr {$sum + [lindex [::iterm_center $iterm] 0]}]
  }
  lappend column_x [expr {$sum / [llength [dict get $columns $inst_x]]}]
}
lassign $column_x x0 x1 x2 x3
set mid_west [expr {($x0 + $x1) / 2.0}]
set mid_east [expr {($x2 + $x3) / 2.0}]
set centre [expr {($mid_west + $mid_east) / 2.0}]

# Root beside the clk pin, then repeaters every 700 um or less along the channel to its middle
set bterm_x [[[$block findBTerm clk] getBBox] xMax]
set net [::branch_buffer clkm_root sg13g2_buf_16 [expr {$bterm_x / double($microns) + 15.0}] $channel_y $port_net]
set start [expr {$bterm_x / double($microns) + 15.0}]
set hops [expr {int(ceil(($centre - $start) / 700.0))}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set net [::branch_buffer clkm_rep$hop sg13g2_buf_16 [expr {$start + ($centre - $start) * $hop / double($hops)}] $channel_y $net]
}
set net [::branch_buffer clkm_centre sg13g2_buf_16 $centre $channel_y $net]
set west_net [::branch_buffer clkm_mid_w sg13g2_buf_16 $mid_west $channel_y $net]
set east_net [::branch_buffer clkm_mid_e sg13g2_buf_16 $mid_east $channel_y $net]
set column 0
foreach inst_x [lsort -integer [dict keys $columns]] x $column_x {
  set feed [expr {$column < 2 ? $west_net : $east_net}]
  set column_net [::branch_buffer clkm_col$column sg13g2_buf_8 $x $channel_y $feed]
  foreach iterm [dict get $columns $inst_x] {
    $iterm connect $column_net
  }
  incr column
}

# Tree nets over the fanout limit
puts "cts_post.tcl: [::repair_clock_fanout] buffers for clock nets over the fanout limit"
global_connect
detailed_placement
estimate_parasitics -placement

# Lead of the register tree over the macros at the slow corner
proc ::macro_lead {} {
  set macro_pins {}
  foreach entry $::macro_clock_iterms {
    lappend macro_pins [join $entry /]
  }
  set registers [::arrival_spread [::register_clock_pins clk] max]
  set macros [::arrival_spread $macro_pins max]
  set lead {}
  dict for {corner spread} $registers {
    dict set lead $corner [expr {[lindex $spread 1] - [lindex [dict get $macros $corner] 2]}]
  }
  return $lead
}

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Gated branches level with the free tree, ahead of the lead and the root delay
::balance_gated_branches $port_net
source $::env(PROJECT_SDC)
estimate_parasitics -placement
set lead [::macro_lead]
puts "cts_post.tcl: register mean over latest macro pin before root delay: $lead"

# Root delay of the register tree: every sink of the clk port's net but the branch root moves
# behind a chain of delay cells beside the pin.
set chain_net $port_net
set step 0
while {[dict get $lead slow] < $lead_target} {
  incr step
  if {$step > 24} {
    error "cts_post.tcl: the register tree leads the macros by [dict get $lead slow] ns after 24 delay cells"
  }
  set gap [expr {$lead_target - [dict get $lead slow]}]
  set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set new_net [odb::dbNet_create $block clkr_delay${step}_net]
  $new_net setSigType CLOCK
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getInst] getName] eq "clkm_root"} continue
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] clkr_delay$step]
  $inst setLocation [::um [expr {$bterm_x / double($microns) + 15.0}]] [::um [expr {$channel_y + 10.0 + 4.0 * $step}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $chain_net
  [$inst findITerm X] connect $new_net
  set chain_net $new_net
  global_connect
  detailed_placement
  source $::env(PROJECT_SDC)
  estimate_parasitics -placement
  set lead [::macro_lead]
  puts "cts_post.tcl: $master at the register root, lead now $lead"
}

# The lead has a ceiling at the fast corner too. A register tree made slower by small leaf
# buffers and clock gates can lead the macros by more than it may there, and then delay cells go
# in ahead of the macro branch's root, which takes both corners' leads down together.
set lead_ceiling $::env(MACRO_LEAD_MAX_FAST_NS)
set step 0
while {[dict get $lead fast] > $lead_ceiling} {
  incr step
  if {$step > 8 || [dict get $lead slow] < $lead_target} {
    error "cts_post.tcl: the lead is $lead, and the macro branch cannot be delayed further"
  }
  set root_input [[$block findInst clkm_root] findITerm A]
  set feed_net [$root_input getNet]
  set new_net [odb::dbNet_create $block clkm_delay${step}_net]
  $new_net setSigType CLOCK
  set excess [expr {[dict get $lead fast] - $lead_ceiling}]
  set master [expr {$excess > 0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] clkm_delay$step]
  $inst setLocation [::um [expr {$bterm_x / double($microns) + 25.0}]] [::um [expr {$channel_y - 10.0 - 4.0 * $step}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed_net
  $root_input disconnect
  $root_input connect $new_net
  [$inst findITerm X] connect $new_net
  global_connect
  detailed_placement
  source $::env(PROJECT_SDC)
  estimate_parasitics -placement
  set lead [::macro_lead]
  puts "cts_post.tcl: $master ahead of the macro branch, lead now $lead"
}
if {[dict get $lead slow] < $lead_target} {
  error "cts_post.tcl: the lead at the slow corner fell to [dict get $lead slow] ns"
}
set ::macro_lead_after_tree $lead

# Timing repair at both corners with the tree's latencies in the port budgets, hold with the
# margin of config.mk (HOLD_SLACK_MARGIN)
source $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_post.tcl: lead after repair: [::macro_lead]"
report_worst_slack -max
report_worst_slack -min
