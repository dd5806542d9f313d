# Before global routing: an antenna diode (sg13g2_antennanp) beside each signal input of an SRAM
# and beside each cell input that an SRAM output drives.
#
# The SRAMs' LEFs give each pin a gate area and the partial metal area of its own wire, but not
# all of the metal inside the macro, so a net across a macro's edge can break the kit's antenna
# rule in the GDS while check_antennas passes. A diode counts for a layer only where metal of
# that layer or below joins it to the gate. Each diode of an SRAM input is placed in the first
# free row in front of its pin, outside the macro's halo, so that the wire down to the pin runs
# past it; each diode of a driven input is placed beside its cell. The routing stages' own
# antenna repair comes on top of these.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "macro_diodes.tcl: no master sg13g2_antennanp"
}
set row_height [$diode_master getHeight]
set diode_width [$diode_master getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Origin for a diode in the first row in front of a macro pin, beyond the halo, on the side of
# the macro that the pin is on (the rows are cut under each macro and its halo)
proc ::diode_point {macro iterm rows width} {
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "macro_diodes.tcl: [$macro getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set gaps [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
    [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set best {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    switch $side {
      bottom { set ok [expr {$ry1 <= [$box yMin] && $rx0 <= $x && $x <= $rx1}]; set gap [expr {[$box yMin] - $ry1}]
               set point [list [expr {$x - $width / 2}] $ry0] }
      top    { set ok [expr {$ry0 >= [$box yMax] && $rx0 <= $x && $x <= $rx1}]; set gap [expr {$ry0 - [$box yMax]}]
               set point [list [expr {$x - $width / 2}] $ry0] }
      left   { set ok [expr {$rx1 <= [$box xMin] && $ry0 <= $y && $y < $ry1}]; set gap [expr {[$box xMin] - $rx1}]
               set point [list [expr {$rx1 - $width}] $ry0] }
      right  { set ok [expr {$rx0 >= [$box xMax] && $ry0 <= $y && $y < $ry1}]; set gap [expr {$rx0 - [$box xMax]}]
               set point [list $rx0 $ry0] }
    }
    if {$ok && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap {*}$point]
    }
  }
  if {$best eq ""} {
    error "macro_diodes.tcl: no row in front of [$macro getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 1 2]
}

proc ::new_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  if {$diode eq "NULL"} {
    error "macro_diodes.tcl: could not create $name"
  }
  $diode setOrient R0
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

set ::macro_diode_pins {}
set input_diodes 0
set sink_diodes 0
set index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [::diode_point $macro $iterm $rows $diode_width] x y
      ::new_diode $block $diode_master macro_diode_$index $net $x $y
      lassign [$iterm getAvgXY] ok pin_x pin_y
      dict set ::macro_diode_pins macro_diode_$index [list $pin_x $pin_y]
      incr index
      incr input_diodes
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {[[$cell getMaster] isBlock] || ![$sink isInputSignal]} continue
        if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lassign [$cell getLocation] x y
        ::new_diode $block $diode_master macro_diode_$index $net [expr {$x + [[$cell getMaster] getWidth]}] $y
        incr index
        incr sink_diodes
      }
    }
  }
}
puts "macro_diodes.tcl: $input_diodes diodes at SRAM inputs, $sink_diodes at cell inputs that SRAM outputs drive"

global_connect
detailed_placement
check_placement -verbose

# Every diode is on the supplies, and each SRAM input's diode lies near its pin: the distance
# from the pin to the diode's centre
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match macro_diode_* [$inst getName]]} continue
  foreach pin [list VDD VSS] {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "macro_diodes.tcl: [$inst getName]/$pin is not connected"
    }
  }
  if {[dict exists $::macro_diode_pins [$inst getName]]} {
    lassign [dict get $::macro_diode_pins [$inst getName]] pin_x pin_y
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) / $microns}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $microns}]
    set farthest [expr {max($farthest, $dx + $dy)}]
  }
}
puts "macro_diodes.tcl: the farthest diode of an SRAM input lies [format %.1f $farthest] um from its pin (Manhattan)"
