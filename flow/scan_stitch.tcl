# Scan chains stitched by location after global placement: seven in clk and one in hclk, on
# scan_in[i] and scan_out[i], hclk on the last. Each chain begins and ends next to its ports,
# because its ends keep the tester's 10 ns budget at the functional clock, and each scan_out
# has a buffer beside its pin. A synchronizer's
# first stage (meta_q) is always followed by the stage it feeds, so no chain ends on one and
# its output drives nothing but the next flop.

set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set chain_counts [list clk $::env(SCAN_CHAINS_CLK) hclk $::env(SCAN_CHAINS_HCLK)]
set band_height 20.0

proc microns {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

proc port_position {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Serpentine through horizontal bands, northward or southward; a unit goes by its first flop
proc serpentine {units positions band_height direction} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $positions [lindex $unit 0]] x y
    set band [expr {int(floor($y / $band_height))}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

proc unit_x {positions unit} {
  lindex [dict get $positions [lindex $unit 0]] 0
}

proc unit_nearest {units positions point} {
  set best ""
  foreach unit $units {
    set gap [distance [dict get $positions [lindex $unit 0]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $unit
      set best_gap $gap
    }
  }
  return $best
}

# Scan flops by clock, with their places
set flops {clk {} hclk {}}
set positions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  dict lappend flops $root $inst
  lassign [$inst getLocation] x y
  dict set positions $inst [list [microns $block $x] [microns $block $y]]
}

# Units: a first synchronizer stage with the flop it feeds, or a single flop
proc chain_units {flops} {
  set paired {}
  set units {}
  foreach inst $flops {
    if {![string match *meta_q* [$inst getName]]} {
      continue
    }
    set next ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $flops} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      error "scan_stitch.tcl: first stage [$inst getName] feeds no flop of its clock"
    }
    lappend units [list $inst $next]
    dict set paired $inst 1
    dict set paired $next 1
  }
  foreach inst $flops {
    if {![dict exists $paired $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Stitch one chain from its scan input to its scan output
proc stitch {block order index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The output was tied low until now.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }

  # Output buffer beside the pin. The last flop also drives its own logic, and the port needs
  # a driver of its own that hold repair can delay.
  set port_net [odb::dbNet_create $block [$output getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_out_port_$index]
  }
  $output connect $port_net
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set core [$block getCoreArea]
  set pin [[lindex [$output getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain 0
dict for {clock count} $chain_counts {
  set units [chain_units [dict get $flops $clock]]
  set total [llength [dict get $flops $clock]]

  # Ends next to the ports
  set heads {}
  set tails {}
  for {set index 0} {$index < $count} {incr index} {
    set head [unit_nearest $units $positions [port_position $block "scan_in\[[expr {$chain + $index}]\]"]]
    set units [lsearch -all -inline -not -exact $units $head]
    set tail [unit_nearest $units $positions [port_position $block "scan_out\[[expr {$chain + $index}]\]"]]
    set units [lsearch -all -inline -not -exact $units $tail]
    lappend heads $head
    lappend tails $tail
  }

  # Vertical strips of equal flop count, west to east; each goes north on its west half and
  # comes back south on its east half.
  set remaining [expr {$total - [llength [concat {*}$heads {*}$tails]]}]
  set strips {}
  set strip {}
  set taken 0
  foreach entry [lsort -real -index 0 [lmap unit $units {list [unit_x $positions $unit] $unit}]] {
    set unit [lindex $entry 1]
    lappend strip $unit
    incr taken [llength $unit]
    if {[llength $strips] < $count - 1 && $taken >= ([llength $strips] + 1) * $remaining / double($count)} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  for {set index 0} {$index < $count} {incr index} {
    set strip [lindex $strips $index]
    set middle [lindex [lsort -real [lmap unit $strip {unit_x $positions $unit}]] [expr {[llength $strip] / 2}]]
    set west {}
    set east {}
    foreach unit $strip {
      if {[unit_x $positions $unit] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    set order [concat [lindex $heads $index] \
      {*}[serpentine $west $positions $band_height north] \
      {*}[serpentine $east $positions $band_height south] \
      [lindex $tails $index]]
    stitch $block $order [expr {$chain + $index}]
    puts "Scan chain [expr {$chain + $index}] on $clock: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  incr chain $count
}
