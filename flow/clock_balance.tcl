# Latency of the gated branches. The tree builder balances a gated branch against the free tree
# only coarsely: on the first whole run of the gated RTL the registers behind the FFT's gates
# were clocked at 4.0 to 4.3 ns at the slow corner and the free tree's at 5.1 ns, so the port
# registers spread 0.69 ns about their mean against a limit of 0.5 ns. Each gate whose own
# registers arrive early gets delay cells ahead of its clock pin, outer gates first, until its
# registers' mean is within 0.12 ns of the free tree's.

set ::balance_tolerance 0.12

# Register clock pins that a clock net reaches through buffers, and the gates it reaches
proc ::branch_sinks {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      lappend gates $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lassign [::branch_sinks [[$inst findITerm X] getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    } elseif {![$inst isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers "[$inst getName]/CLK"
    }
  }
  return [list $registers $gates]
}

proc ::slow_mean {pins} {
  if {![llength $pins]} {
    return ""
  }
  return [lindex [dict get [::arrival_spread $pins max] slow] 1]
}

# Delay cells ahead of a gate's clock pin, placed beside the gate
proc ::delay_gate {gate masters} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set feed_net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set step 0
  foreach master $masters {
    incr step
    set name "[$gate getName]_balance$step"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - 2000 * $step}] $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $feed_net
    $clock_pin disconnect
    $clock_pin connect $new_net
    [$inst findITerm X] connect $new_net
    set feed_net $new_net
  }
}

proc ::gate_groups {root_net} {
  lassign [::branch_sinks $root_net] free_registers pending
  set groups {}
  set depth {}
  foreach gate $pending {
    dict set depth [$gate getName] 0
  }
  set pending [lsort -unique $pending]
  set order {}
  while {[llength $pending]} {
    set gate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $groups [$gate getName]]} {
      continue
    }
    lassign [::branch_sinks [[$gate findITerm GCLK] getNet]] registers nested
    dict set groups [$gate getName] $registers
    lappend order $gate
    foreach inner $nested {
      dict set depth [$inner getName] [expr {[dict get $depth [$gate getName]] + 1}]
    }
    lappend pending {*}$nested
  }
  return [list $free_registers $order $groups $depth]
}

proc ::balance_cells {gap} {
  set masters {}
  while {$gap > $::cell_delay(sg13g2_dlygate4sd3_1) * 0.8} {
    lappend masters sg13g2_dlygate4sd3_1
    set gap [expr {$gap - $::cell_delay(sg13g2_dlygate4sd3_1)}]
  }
  while {$gap > $::cell_delay(sg13g2_buf_2) * 0.6} {
    lappend masters sg13g2_buf_2
    set gap [expr {$gap - $::cell_delay(sg13g2_buf_2)}]
  }
  return $masters
}

# Mean slow-corner arrival of each gate's registers, in one sweep over their pins
proc ::group_means {gates groups} {
  set means {}
  foreach gate $gates {
    set registers [dict get $groups [$gate getName]]
    if {[llength $registers]} {
      dict set means [$gate getName] [::slow_mean $registers]
    }
  }
  return $means
}

# Balance every gated branch under the register tree's root net against the free tree, outer
# gates before the gates nested in them, in two passes. The second pass corrects the first.
proc ::balance_gated_branches {root_net} {
  lassign [::gate_groups $root_net] free_registers gates groups depth
  set target [::slow_mean $free_registers]
  puts "clock_balance.tcl: free tree [llength $free_registers] registers at [format %.3f $target] ns, [llength $gates] gates"
  set ::cell_delay(sg13g2_dlygate4sd3_1) 0.75
  set ::cell_delay(sg13g2_buf_2) 0.10
  set deepest [tcl::mathfunc::max 0 {*}[dict values $depth]]
  set added 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    for {set level 0} {$level <= $deepest} {incr level} {
      set level_gates {}
      foreach gate $gates {
        if {[dict get $depth [$gate getName]] == $level} {
          lappend level_gates $gate
        }
      }
      set means [::group_means $level_gates $groups]
      set changed 0
      foreach gate $level_gates {
        if {![dict exists $means [$gate getName]]} {
          continue
        }
        set mean [dict get $means [$gate getName]]
        if {$target - $mean <= $::balance_tolerance} {
          continue
        }
        set masters [::balance_cells [expr {$target - $mean - 0.04}]]
        if {![llength $masters]} {
          set masters sg13g2_buf_2
        }
        puts "clock_balance.tcl: pass $pass [$gate getName], [llength [dict get $groups [$gate getName]]] registers at\
          [format %.3f $mean] ns: $masters"
        ::delay_gate $gate $masters
        incr added [llength $masters]
        incr changed
      }
      if {$changed} {
        detailed_placement
        estimate_parasitics -placement
      }
    }
  }
  set worst 0.0
  dict for {name mean} [::group_means $gates $groups] {
    if {abs($target - $mean) > $worst} {
      set worst [expr {abs($target - $mean)}]
    }
  }
  puts "clock_balance.tcl: $added delay cells; every gated branch within [format %.3f $worst] ns of the free tree"
  return $added
}
