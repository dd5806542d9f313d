# Physical plan of the metal-only patch: for every pin of the logical patch, the routed net of the
# new port's buffer tree that it joins. Only existing pins are reconnected, so where a buffer of the
# old port's tree feeds nothing but moving pins, its input moves instead, taking all of them along.
# Each moving pin joins the nearest net of the new tree that has at most MAX_LOADS loads, and each
# such net takes one pin, so that no net goes past the Liberty's fanout limit of 8.
# Usage: PLAN_ODB=6_final.odb PLAN_LOGIC=logic.tsv PLAN_OUT=patch.tsv openroad -exit plan.tcl

set max_loads 6

# A test pin's gate (0.18 um2) with the antenna ratio of 200 allows about 180 um of Metal1-wide wire, and the
# patch may add no diode, so a longer join must be planned by hand
set max_join_um 100

read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Logical patch
set moving {}
set from_port ""
set to_port ""
set table [open $::env(PLAN_LOGIC)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] cell pin from to final_net
  if {$from_port ne "" && ($from ne $from_port || $to ne $to_port)} {
    error "metal_eco_plan: the patch moves pins between more than one pair of ports"
  }
  set from_port $from
  set to_port $to
  set name [string map {\[ \\\[ \] \\\]} [string trimleft $cell \\]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco_plan: no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $final_net} {
    error "metal_eco_plan: $name/$pin is not on $final_net"
  }
  dict set moving "$name/$pin" 1
}
close $table
if {![dict size $moving]} {
  error "metal_eco_plan: the logical patch is empty"
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set list {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend list $iterm
    }
  }
  return $list
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks behind each buffer of the old tree, diodes left out
proc sinks {net} {
  global cone
  set list {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      continue
    }
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      set below [sinks [output_net $inst]]
      dict set cone [$inst getName] $below
      lappend list {*}$below
    } else {
      lappend list [pin_name $iterm]
    }
  }
  return $list
}

set cone {}
set from_net [[$block findBTerm $from_port] getNet]
sinks $from_net

proc pure {inst} {
  global cone moving
  set below [dict get $cone [$inst getName]]
  if {![llength $below]} {
    return 0
  }
  foreach pin $below {
    if {![dict exists $moving $pin]} {
      return 0
    }
  }
  return 1
}

# Moves: the top of each buffer subtree that feeds only moving pins, and each moving pin elsewhere
proc plan_moves {net} {
  global moving
  set moves {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      continue
    }
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      if {[pure $inst]} {
        lappend moves [list $iterm [llength [dict get $::cone [$inst getName]]]]
      } else {
        lappend moves {*}[plan_moves [output_net $inst]]
      }
    } elseif {[dict exists $moving [pin_name $iterm]]} {
      lappend moves [list $iterm 1]
    }
  }
  return $moves
}

set moves [plan_moves $from_net]
set covered 0
foreach move $moves {
  incr covered [lindex $move 1]
}
if {$covered != [dict size $moving]} {
  error "metal_eco_plan: the moves cover $covered of [dict size $moving] pins"
}

# Nets of the new tree with room for one more load
set candidates {}
set queue [list [[$block findBTerm $to_port] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [loads $net]] <= $max_loads && ![llength [$net getBTerms]]} {
    lappend candidates $net
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend queue [output_net $inst]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest candidate by the Manhattan distance to any cell on it
set used {}
set rows {}
foreach move [lsort -index 0 -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $moves] {
  lassign $move iterm count
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance ""
  foreach net $candidates {
    if {[dict exists $used [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [centre [$other getInst]] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco_plan: no net of $to_port left for [pin_name $iterm]"
  }
  if {$best_distance > $max_join_um * $microns} {
    error "metal_eco_plan: [pin_name $iterm] is [expr {$best_distance / $microns}] um from the nearest net of $to_port with room"
  }
  dict set used [$best getName] 1
  lappend rows [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$best getName] \
    [llength [loads $best]] [format %.1f [expr {double($best_distance) / $microns}]] $count]
}

# Old nets must keep a load
set leaving {}
foreach row $rows {
  dict incr leaving [lindex $row 2]
}
dict for {name count} $leaving {
  set net [$block findNet $name]
  set kept 0
  foreach iterm [loads $net] {
    if {![is_diode [$iterm getInst]]} {
      incr kept
    }
  }
  if {$kept <= $count} {
    error "metal_eco_plan: $name would keep no load but diodes"
  }
}

set out [open $::env(PLAN_OUT) w]
puts $out "cell\tpin\tfrom_net\tto_net\tto_loads\tdistance_um\tpins_moved"
foreach row $rows {
  puts $out [join $row "\t"]
  puts "metal_eco_plan: [lindex $row 0]/[lindex $row 1] from [lindex $row 2] to [lindex $row 3]\
    ([lindex $row 4] loads, [lindex $row 5] um away), [lindex $row 6] test pins"
}
close $out
puts "metal_eco_plan: [llength $rows] pins reconnected for [dict size $moving] test pins,\
  [llength $candidates] nets of $to_port with room"
