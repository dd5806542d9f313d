# Latency of the gated branches, balanced from the leaves up. The tree builder's own balancing is
# off (CTS_ARGS), since it lengthened every free branch towards the FFT's doubly gated registers
# with chains of sg13g2_buf_16, a third of the tree's power. Here each clock net that a gate
# drives, and then the register tree's root net, is balanced on its own: its children are its
# gates, each already balanced inside, and its gate-free subtrees. The latest child sets the
# target and the others get small delay cells at their own input, so that padding sits on a few
# nets near the roots and never on the leaves.

set ::balance_tolerance 0.10

proc ::is_tree_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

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
    } elseif {[::is_tree_buffer $master]} {
      lassign [::branch_sinks [[$inst findITerm X] getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    } elseif {![$inst isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers "[$inst getName]/CLK"
    }
  }
  return [list $registers $gates]
}

# Every register below a gate, nested gates included
proc ::gate_registers {gate} {
  lassign [::branch_sinks [[$gate findITerm GCLK] getNet]] registers gates
  foreach inner $gates {
    lappend registers {*}[::gate_registers $inner]
  }
  return $registers
}

# Children of a root net: {iterm registers} for each gate's clock pin and for the input of each
# largest subtree that holds registers and no gate
proc ::net_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set registers [::gate_registers $inst]
      if {[llength $registers]} {
        lappend children [list $iterm $registers]
      }
    } elseif {[::is_tree_buffer $master]} {
      set out_net [[$inst findITerm X] getNet]
      lassign [::branch_sinks $out_net] registers gates
      if {[llength $gates]} {
        lappend children {*}[::net_children $out_net]
      } elseif {[llength $registers]} {
        lappend children [list $iterm $registers]
      }
    } elseif {![$inst isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $iterm [list "[$inst getName]/CLK"]]
    }
  }
  return $children
}

proc ::slow_mean {pins} {
  return [lindex [dict get [::arrival_spread $pins max] slow] 1]
}

# Slow-corner delays of the padding cells as placed, each driving the next or one tree buffer.
# Fewer, slower cells keep the padding's power down, since every padded net toggles in every cycle.
set ::padding_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.10}

proc ::balance_cells {gap} {
  set masters {}
  foreach {master delay} $::padding_cells {
    while {$gap > $delay * 0.8} {
      lappend masters $master
      set gap [expr {$gap - $delay}]
    }
  }
  return $masters
}

# Delay cells ahead of one sink pin, placed beside its cell
proc ::delay_sink {iterm masters} {
  set block [ord::get_db_block]
  set sink [$iterm getInst]
  set feed_net [$iterm getNet]
  lassign [$sink getLocation] x y
  set step 0
  foreach master $masters {
    incr step
    set name "[$sink getName]_balance$step"
    while {[$block findInst $name] ne "NULL"} {
      incr step
      set name "[$sink getName]_balance$step"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - 2000 * $step}] $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $feed_net
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm X] connect $new_net
    set feed_net $new_net
  }
}

# Balance the children of one root net against the latest of them. Returns the cells added.
proc ::balance_net {net label} {
  set children [::net_children $net]
  if {[llength $children] < 2} {
    return 0
  }
  set means {}
  foreach child $children {
    lappend means [::slow_mean [lindex $child 1]]
  }
  set target [tcl::mathfunc::max {*}$means]
  set added 0
  foreach child $children mean $means {
    set gap [expr {$target - $mean}]
    if {$gap <= $::balance_tolerance} {
      continue
    }
    set masters [::balance_cells [expr {$gap - 0.03}]]
    if {![llength $masters]} {
      continue
    }
    set iterm [lindex $child 0]
    puts "clock_balance.tcl: $label: [[$iterm getInst] getName], [llength [lindex $child 1]] registers at\
      [format %.3f $mean] ns against [format %.3f $target]: $masters"
    ::delay_sink $iterm $masters
    incr added [llength $masters]
  }
  return $added
}

# Gates by nesting depth below the root net
proc ::gate_depths {root_net} {
  set depths {}
  set pending [lmap gate [lindex [::branch_sinks $root_net] 1] {list $gate 0}]
  while {[llength $pending]} {
    lassign [lindex $pending 0] gate depth
    set pending [lrange $pending 1 end]
    dict set depths [$gate getName] $depth
    foreach inner [lindex [::branch_sinks [[$gate findITerm GCLK] getNet]] 1] {
      lappend pending [list $inner [expr {$depth + 1}]]
    }
  }
  return $depths
}

# Deepest gates first, then the root net, in two passes; the second corrects the first
proc ::balance_tree {root_net} {
  set block [ord::get_db_block]
  set depths [::gate_depths $root_net]
  set deepest [tcl::mathfunc::max -1 {*}[dict values $depths]]
  set added 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    for {set level $deepest} {$level >= -1} {incr level -1} {
      set changed 0
      if {$level < 0} {
        incr changed [::balance_net $root_net "pass $pass, register tree"]
      } else {
        dict for {name depth} $depths {
          if {$depth == $level} {
            set gate [$block findInst $name]
            incr changed [::balance_net [[$gate findITerm GCLK] getNet] "pass $pass, $name"]
          }
        }
      }
      if {$changed} {
        detailed_placement
        estimate_parasitics -placement
        incr added $changed
      }
    }
  }
  return $added
}

# Spread of the group means that balancing leaves: the register tree's gate-free part and each
# gate's own registers
proc ::group_report {root_net} {
  lassign [::branch_sinks $root_net] free gates
  set means [list [::slow_mean $free]]
  set block [ord::get_db_block]
  dict for {name depth} [::gate_depths $root_net] {
    set registers [lindex [::branch_sinks [[[$block findInst $name] findITerm GCLK] getNet]] 0]
    if {[llength $registers]} {
      lappend means [::slow_mean $registers]
    }
  }
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
