# Clock nets over the kit's fanout limit of 8. With a repeater every 300 um the tree builder
# gives a small gated branch no trunk, and its root drives 16 or 32 leaf buffers. Such a net's
# sinks are split in halves across their longer extent until each part has 8 or fewer, and each
# part gets a buffer at its centre, so the whole branch gains one level.

proc ::split_sinks {iterms {most 8}} {
  if {[llength $iterms] <= $most} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most] [::split_sinks [lrange $sorted $half end] $most]]
}

# A buffer of sg13g2_buf_8 at the centre of some sinks of a clock net, which then drives them
proc ::buffer_sinks {net group name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
  set part_net [odb::dbNet_create $block ${name}_net]
  $part_net setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $part_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $part_net
}

proc ::repair_clock_fanout {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] <= 8} {
      continue
    }
    set part 0
    foreach group [::split_sinks $sinks] {
      set name "[[$driver getInst] getName]_split$part"
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      set part_net [odb::dbNet_create $block ${name}_net]
      $part_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $part_net
      incr part
      incr added
    }
    puts "clock_fanout.tcl: [$net getName] drove [llength $sinks] sinks, now $part buffers"
  }
  return $added
}
