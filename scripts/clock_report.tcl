# Clock insertion delay and skew at one corner, and the lead of the register tree over the macro branch

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CLOCK_CORNER)
set odb_file $::env(CLOCK_ODB)
set spef_file ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_file $::env(CLOCK_SPEF)
}

# Lead limits from the specification's Timing plan (at least 1.25 ns slow, about 0.6 ns fast)
set lead_limits {slow {1.25 ""} fast {0.4 0.9}}
if {![dict exists $lead_limits $corner]} {
  error "clock_report.tcl: CLOCK_CORNER is '$corner'; the corners are [dict keys $lead_limits]"
}

# Only this corner's Liberty files, taken from the flow's settings. With both corners loaded,
# OpenSTA tags arrivals per corner and the means of one corner can pick up the other's paths.
set variable [string toupper $corner]_LIB_FILES
set libraries [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk --eval "corner-libraries: ; @echo \$($variable)" corner-libraries]
if {![llength $libraries]} {
  error "clock_report.tcl: $variable is empty in flow/config.mk"
}

read_db $odb_file
if {[info exists ::env(CLOCK_RC)]} {
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
} else {
  foreach library $libraries {
    read_liberty $library
  }
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Parasitics. Before routing, CLOCK_RC can name the flow's own wire settings.
if {[info exists ::env(CLOCK_RC)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source $::env(CLOCK_RC)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "from [file tail $spef_file]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  if {[is_routed [ord::get_db_block]]} {
    append parasitics " (a routed database, but no SPEF given)"
  }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $root/constraints/crozon_fep.sdc
source $root/flow/clock_arrivals.tcl

# The SDC's port delays invalidate the arrivals, and the path iterators read only what a search has left
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Late arrivals set the table, as in the flow's own lead measure. The nominal arrival, midway
# between early and late, is the one the Timing plan's budget uses before derate.
proc spread {pins} {
  set late {}
  set nominal {}
  foreach pin $pins {
    set max [lindex [dict values [::arrival_at $pin max]] 0]
    set min [lindex [dict values [::arrival_at $pin min]] 0]
    lappend late $max
    lappend nominal [expr {($min + $max) / 2.0}]
  }
  set count [llength $pins]
  return [list $count [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$nominal] / $count}] [tcl::mathfunc::max {*}$nominal]]
}

proc is_leaf_register {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  expr {![string match RM_IHPSG13_* $cell] && ![string match *lgcp* $cell]}
}

# Port registers: register data pins in the fanout of an input port, and register clock pins
# from which an output port is reached, on arcs that the case analysis leaves enabled
set from_inputs {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] {
  dict set from_inputs [get_full_name $pin] 1
}
set to_outputs {}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
  dict set to_outputs [get_full_name $pin] 1
}

set groups {}
set failures {}
foreach clock {clk hclk} {
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_leaf_register $pin]} {
      dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
  }
  set port_registers {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $from_inputs [get_full_name $pin]] && [dict exists $clock_pins $cell]} {
      dict set port_registers $cell [dict get $clock_pins $cell]
    }
  }
  dict for {cell pin} $clock_pins {
    if {[dict exists $to_outputs $pin]} {
      dict set port_registers $cell $pin
    }
  }
  if {![dict size $port_registers]} {
    lappend failures "no port registers found on $clock"
    continue
  }
  dict set groups "$clock port registers" [spread [lsort -unique [dict values $port_registers]]]
}

# Macro clock pins: A_CLK and A_BIST_CLK of every macro
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    lappend macro_pins [$inst getName]/$pin
  }
}
if {[llength $macro_pins] != 16} {
  lappend failures "[llength $macro_pins] macro clock pins, expected 16"
}
if {[llength $macro_pins]} {
  dict set groups "macro clock pins" [spread $macro_pins]
}

foreach clock {clk hclk} {
  dict set groups "$clock register leaves" [spread [::register_clock_pins $clock]]
}

# Branches of the clk tree: the registers behind each clock gate (the nearest one up the tree)
# and the free ones
proc branch_of {pin} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return free
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

set branches {}
foreach pin [::register_clock_pins clk] {
  dict lappend branches [branch_of $pin] $pin
}
set branch_means {}
dict for {branch pins} $branches {
  dict set branch_means $branch [lindex [spread $pins] 2]
}
set earliest [lindex [lsort -real -stride 2 -index 1 $branch_means] 0]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $branch_means] 0]

# Report
puts "Clock arrivals in [file tail $odb_file] at the $corner corner, mode func, parasitics $parasitics"
puts "Liberty: [join [lmap library $libraries {file tail $library}] {, }]"
puts "Late arrival of the rising edge at the pin, 5% derate included, ns"
puts ""
puts [format "%-22s %6s %8s %8s %8s %8s" group pins min mean max skew]
dict for {group figures} $groups {
  lassign $figures count min mean max
  puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $min $mean $max [expr {$max - $min}]]
}
puts ""
set free_mean [expr {[dict exists $branch_means free] ? [format %.3f [dict get $branch_means free]] : "none"}]
puts [format "clk branches: %d (%d gates and the free tree), means from %.3f to %.3f ns, spread %.3f ns; free tree %s ns" \
  [dict size $branch_means] [expr {[dict size $branch_means] - [dict exists $branch_means free]}] \
  [dict get $branch_means $earliest] [dict get $branch_means $latest] \
  [expr {[dict get $branch_means $latest] - [dict get $branch_means $earliest]}] $free_mean]
puts "earliest branch $earliest, latest branch $latest"
if {[info exists ::env(CLOCK_BRANCHES)]} {
  foreach {branch mean} [lsort -real -stride 2 -index 1 -decreasing $branch_means] {
    puts [format "  branch %-55s %5d registers %8.3f" $branch [llength [dict get $branches $branch]] $mean]
  }
}
puts ""

lassign [dict get $lead_limits $corner] lowest highest
if {$highest eq ""} {
  set bounds [format "at least %.2f ns" $lowest]
} else {
  set bounds [format "%.2f to %.2f ns" $lowest $highest]
}
set summary "no lead without macro clock pins"
if {[dict exists $groups "macro clock pins"]} {
  set registers [dict get $groups "clk register leaves"]
  set macros [dict get $groups "macro clock pins"]
  set lead [expr {[lindex $registers 2] - [lindex $macros 3]}]
  set nominal_lead [expr {[lindex $registers 4] - [lindex $macros 5]}]
  set summary [format "lead of the clk register mean over the latest macro clock pin %.3f ns (nominal %.3f ns), %s at the %s corner" \
    $lead $nominal_lead $bounds $corner]
  if {$lead < $lowest || ($highest ne "" && $lead > $highest)} {
    lappend failures $summary
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS $summary"
