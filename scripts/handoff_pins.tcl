# Pin file of the block: every signal pin with its edge, its place in order along that edge,
# layer, centre and width, from a database. With HANDOFF_PINS_REPLAY=1 the pins are first placed
# again by flow/pins.tcl, so that the two files can be compared.
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_PINS=crozon_fep.pins openroad -exit -no_init scripts/handoff_pins.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file $::env(HANDOFF_ODB)
read_db $odb_file

# Replay of the flow's pin placement, with the halo and west zone of flow/config.mk
if {[info exists ::env(HANDOFF_PINS_REPLAY)] && $::env(HANDOFF_PINS_REPLAY)} {
  foreach variable {MACRO_PLACE_HALO WEST_ZONE_UM} {
    set ::env($variable) [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory \
      -f $root/flow/config.mk --eval "flow-setting: ; @echo \$($variable)" flow-setting]
  }
  source $root/flow/pins.tcl
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Edge and centre of each pin shape
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "handoff_pins.tcl: [$bterm getName] has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
    set width [expr {([$box yMax] - [$box yMin]) / $dbu}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
    set width [expr {([$box yMax] - [$box yMin]) / $dbu}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
    set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
    set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
  } else {
    error "handoff_pins.tcl: [$bterm getName] is not on the die edge"
  }
  lappend rows [list [$bterm getName] $edge $along [[$box getTechLayer] getName] $x $y $width]
}

# Edges in the order west, east, south, north; along each, south to north or west to east
set lines {}
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -real -index 2 [lsearch -all -inline -index 1 $rows $edge]] {
    lassign $row name - - layer x y width
    incr order
    lappend lines [format "%-18s %-5s %3d  %-6s %9.3f %9.3f %6.3f" $name $edge $order $layer $x $y $width]
  }
}

set out [open $::env(HANDOFF_PINS) w]
puts $out "# crozon_fep pins, written by scripts/handoff_pins.tcl from $odb_file"
puts $out "# pin              edge  order layer   x (um)    y (um)    width (um)"
puts $out [join $lines \n]
close $out
puts "handoff_pins.tcl: [llength $lines] pins written to $::env(HANDOFF_PINS)"
