# Wire parasitics for every stage: the platform's layer and wire values, with capacitance scaled at
# the slow and fast corners as sign-off scales its extraction (1.12 and 0.88). With nominal
# capacitance at both corners the flow judged a routed design at +0.24 ns that sign-off found
# at -0.26 ns, and its hold repair at the fast corner kept less margin than it was given.

source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] \n]
close $platform_rc

foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
  if {[sta::find_scene $rc_corner] eq "NULL"} {
    continue
  }
  foreach line $rc_lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    if {$at < 0} {
      continue
    }
    lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $rc_scale}]
    {*}$words -corner $rc_corner
  }
}

# Clock nets route on Metal4 and Metal5 only (route_layers.tcl). Their resistance is a quarter of
# the platform's clock estimate; with that estimate the tree builder's longest wires, from the pin
# to the middle of the core, took 0.5 to 0.85 ns a segment. A routed clock wire on Metal5 has
# 0.19 fF/um and 0.55 ohm/um with its via stacks in the extraction, against the platform's 0.086
# fF/um and 0.68 ohm/um for the layer, so the long horizontal branches came out up to 0.5 ns later
# than balanced.
foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
  if {[sta::find_scene $rc_corner] eq "NULL"} {
    continue
  }
  set_wire_rc -clock -corner $rc_corner -h_resistance 5.5E-04 -h_capacitance [expr {1.9E-04 * $rc_scale}] \
    -v_resistance 6.31424E-04 -v_capacitance [expr {1.66454E-04 * $rc_scale}]
}
