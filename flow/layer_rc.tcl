# Wire parasitics for every stage: the platform's layer and wire values, with capacitance scaled at
# the slow and fast corners as sign-off scales its extraction (1.12 and 0.88). With nominal
# capacitance at both corners the flow judged a routed design at +0.24 ns that sign-off found
# at -0.26 ns, and its hold repair at the fast corner kept less margin than it was given.

source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] \n]
close $platform_rc

foreach {corner scale} {slow 1.12 fast 0.88} {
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
    lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    {*}$words -corner $corner
  }
}
