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

# The tree builder's latency balancing, which cannot be turned off without losing its split of
# each clock net into a gate tree and a register tree, pads every branch towards the FFT's
# nested gates with chains of sg13g2_buf_16 (158 of them in release 1.1). They come out here, and
# the branches are balanced below on their own structure.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
foreach name $delay_buffers {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getInst] getName] eq $name} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "cts_post.tcl: [llength $delay_buffers] delay buffers of the tree builder removed"

# Tree nets over the fanout limit
puts "cts_post.tcl: [::repair_clock_fanout] buffers for clock nets over the fanout limit"

# The tree builder gives a clock gate the same sg13g2_buf_2 leaf as eight registers, though the
# gates of one net stand up to 1.5 mm apart. Such a leaf took 0.37 to 0.66 ns, twice on the FFT's
# nested gates.
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates && $driver ne "NULL" && [[$driver getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
    $driver swapMaster [$db findMaster sg13g2_buf_8]
    incr resized
  }
}
puts "cts_post.tcl: $resized leaf buffers of clock gates now sg13g2_buf_8"

# Tree buffers that drive a net spanning more than 400 um, the trunk and the upper levels of the
# gate trees, become sg13g2_buf_16. There are few of them, and on Metal5 such a wire has more than
# twice the capacitance that the layer's own figure gives.
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($microns) > 400.0} {
    $driver swapMaster [$db findMaster sg13g2_buf_16]
    incr upsized
  }
}
puts "cts_post.tcl: $upsized tree buffers on nets over 400 um now sg13g2_buf_16"

# Register tree root beside the pin, so that the port drives one short wire
set register_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkr_root]
$register_root setLocation [::um [expr {$bterm_x / double($microns) + 15.0}]] [::um [expr {$channel_y + 8.0}]]
$register_root setPlacementStatus PLACED
set register_net [odb::dbNet_create $block clkr_root_net]
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkm_root"} continue
  $iterm disconnect
  $iterm connect $register_net
}
[$register_root findITerm A] connect $port_net
[$register_root findITerm X] connect $register_net

# A gate with gates below it has one gate level more than every other branch. It takes its clock
# from the first net below the register root, through a buffer of its own, rather than from a
# leaf of the gate tree.
foreach gate [lindex [::branch_sinks $register_net] 1] {
  if {![llength [lindex [::branch_sinks [[$gate findITerm GCLK] getNet]] 1]]} {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  set upper NULL
  while {$net ne "NULL" && [$net getName] ne [$register_net getName]} {
    set upper $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "cts_post.tcl: clock net [$net getName] has no driver"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$upper eq "NULL" || [$upper getName] eq [[[$gate findITerm CLK] getNet] getName]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set feed [::branch_buffer "[$gate getName]_feed" sg13g2_buf_8 [expr {$gate_x / double($microns) - 6.0}] \
    [expr {$gate_y / double($microns)}] $upper]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  puts "cts_post.tcl: [$gate getName] takes its clock from [$upper getName]"
}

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

# Clock slew. Sign-off allows 150 ps at the typical corner, about 0.25 ns in the slow corner's
# extraction, and the estimate here reads a leaf anywhere from 3% under that to 40% over it (the
# capture unit's leaf: 0.258 estimated, 0.266 extracted, 160 ps). A tree buffer whose loads see
# more than 0.22 ns at the slow corner in the estimate is sized up; if it is already an
# sg13g2_buf_16, its loads are split in two by position, each half behind an sg13g2_buf_8.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
  set upsized 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "NULL" || $worst <= 0.22} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $sizes $master]} {
      $driver swapMaster [$db findMaster [dict get $sizes $master]]
      incr upsized
    } elseif {$master eq "sg13g2_buf_16" && [llength $sinks] > 1} {
      set part 0
      foreach group [::split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] {
        ::buffer_sinks $net $group "[$driver getName]_span$round$part"
        incr part
      }
      incr split
    }
  }
  puts "cts_post.tcl: $upsized tree buffers sized up and $split nets split for clock slew"
  if {!$upsized && !$split} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Gated and free branches balanced, ahead of the lead and the root delay
puts "cts_post.tcl: group means before balancing: [::group_report $register_net]"
puts "cts_post.tcl: [::balance_tree $register_net] delay cells balance the tree"
source $::env(PROJECT_SDC)
estimate_parasitics -placement
puts "cts_post.tcl: group means after balancing: [::group_report $register_net]"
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

# The SRAMs' data and address pins need hold at the fast corner too, from the lead's floor there
if {[dict get $lead fast] < 0.40} {
  error "cts_post.tcl: the lead at the fast corner is [dict get $lead fast] ns, under its floor of 0.40 ns"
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
