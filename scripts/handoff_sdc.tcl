# Integration SDC for the parent, from the block's own SDC: the block's SDC is read in each mode
# and its port-level constraints are recorded as they are set, then written out against the
# block's instance pins.
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_SDC=crozon_fep_integration.sdc openroad -exit -no_init scripts/handoff_sdc.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set libraries [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk \
  --eval "corner-libraries: ; @echo \$(SLOW_LIB_FILES)" corner-libraries]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

namespace eval handoff {
  variable mode ""
  variable facts {}

  # Names of ports among the objects, or nothing if any object is not a port
  proc port_names {objects} {
    set names {}
    foreach object $objects {
      if {![sta::is_object $object] || [sta::object_type $object] ne "Port"} {
        return {}
      }
      lappend names [get_full_name $object]
    }
    return $names
  }

  proc clock_name {clock} {
    if {[sta::is_object $clock]} {
      return [get_name $clock]
    }
    return $clock
  }

  proc record {args} {
    variable mode
    variable facts
    dict lappend facts $mode $args
  }

  # Options with a value; everything else that starts with a dash is a flag
  proc parse {arguments valued} {
    set options {}
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word in $valued} {
        dict set options $word [lindex $arguments [incr i]]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        dict set options $word 1
      } else {
        lappend positional $word
      }
    }
    return [list $options $positional]
  }
}

# Recording wrappers around the commands that constrain ports
foreach command {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay
                 set_max_delay set_false_path set_driving_cell set_load} {
  rename $command handoff::original_$command
}

proc create_clock {args} {
  lassign [handoff::parse $args {-name -period -waveform}] options positional
  set ports [handoff::port_names [lindex $positional 0]]
  handoff::record clock [dict get $options -name] [dict get $options -period] $ports
  uplevel 1 [linsert $args 0 handoff::original_create_clock]
}

proc set_clock_uncertainty {args} {
  lassign [handoff::parse $args {}] options positional
  lassign $positional value clocks
  foreach clock $clocks {
    foreach side {-setup -hold} {
      if {[dict exists $options $side] || !([dict exists $options -setup] || [dict exists $options -hold])} {
        handoff::record uncertainty [handoff::clock_name $clock] [string range $side 1 end] $value
      }
    }
  }
  uplevel 1 [linsert $args 0 handoff::original_set_clock_uncertainty]
}

proc set_case_analysis {value objects} {
  handoff::record case $value [handoff::port_names $objects]
  uplevel 1 [list handoff::original_set_case_analysis $value $objects]
}

proc set_input_delay {args} {
  lassign [handoff::parse $args {-clock -reference_pin -clock_fall}] options positional
  lassign $positional value objects
  set side [expr {[dict exists $options -min] ? "min" : "max"}]
  handoff::record input [handoff::clock_name [dict get $options -clock]] $side $value [handoff::port_names $objects]
  uplevel 1 [linsert $args 0 handoff::original_set_input_delay]
}

proc set_output_delay {args} {
  lassign [handoff::parse $args {-clock -reference_pin -clock_fall}] options positional
  lassign $positional value objects
  set side [expr {[dict exists $options -min] ? "min" : "max"}]
  handoff::record output [handoff::clock_name [dict get $options -clock]] $side $value [handoff::port_names $objects]
  uplevel 1 [linsert $args 0 handoff::original_set_output_delay]
}

proc set_max_delay {args} {
  lassign [handoff::parse $args {-from -to -through}] options positional
  if {[dict exists $options -from] && [set ports [handoff::port_names [dict get $options -from]]] ne ""} {
    handoff::record max_delay [lindex $positional 0] [dict exists $options -ignore_clock_latency] $ports
  }
  uplevel 1 [linsert $args 0 handoff::original_set_max_delay]
}

proc set_false_path {args} {
  lassign [handoff::parse $args {-from -to -through}] options positional
  if {[dict exists $options -from] && [set ports [handoff::port_names [dict get $options -from]]] ne ""} {
    set side all
    foreach flag {-hold -setup} {
      if {[dict exists $options $flag]} {
        set side [string range $flag 1 end]
      }
    }
    handoff::record false_path $side $ports
  }
  uplevel 1 [linsert $args 0 handoff::original_set_false_path]
}

proc set_driving_cell {args} {
  lassign [handoff::parse $args {-lib_cell -pin}] options positional
  handoff::record driver [dict get $options -lib_cell]
  uplevel 1 [linsert $args 0 handoff::original_set_driving_cell]
}

proc set_load {args} {
  lassign [handoff::parse $args {}] options positional
  handoff::record load [lindex $positional 0]
  uplevel 1 [linsert $args 0 handoff::original_set_load]
}

# The block's SDC in each mode, before its clock tree, so that every budget counts from the clock edge
foreach mode {func shift} {
  set handoff::mode $mode
  set ::env(SIGNOFF_MODE) $mode
  source $root/constraints/crozon_fep.sdc
}

# Bus widths of the block's ports
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

# Port names folded back into buses where every bit has the same constraint
proc folded {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set result {}
  dict for {base bits} $buses {
    if {![llength $bits]} {
      lappend result $base
    } elseif {[llength $bits] == [dict get $::bus_width $base]} {
      lappend result "$base\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend result "$base\[$bit\]"
      }
    }
  }
  return $result
}

# Facts of one mode: clocks, uncertainty, case values, budgets per port, port exceptions
proc mode_facts {mode} {
  set clocks {}
  set cases {}
  set budgets {}
  set exceptions {}
  foreach fact [dict get $handoff::facts $mode] {
    set args [lassign $fact kind]
    switch $kind {
      clock {
        lassign $args name period ports
        dict set clocks $name period $period
        dict set clocks $name pin [lindex $ports 0]
      }
      uncertainty {
        lassign $args name side value
        dict set clocks $name $side $value
      }
      case {
        lassign $args value ports
        foreach port $ports {
          dict set cases $port $value
        }
      }
      input - output {
        lassign $args clock side value ports
        foreach port $ports {
          dict set budgets $port $kind $clock $side $value
        }
      }
      max_delay {
        lassign $args value ignore ports
        foreach port $ports {
          dict set exceptions $port max_delay $value
        }
      }
      false_path {
        lassign $args side ports
        foreach port $ports {
          dict set exceptions $port false_path $side
        }
      }
    }
  }
  return [list $clocks $cases $budgets $exceptions]
}

proc number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

proc pins_text {names} {
  return "\[crozon_fep_pins {[join [folded $names]]}\]"
}

# The integration SDC
set out [open $::env(HANDOFF_SDC) w]
puts $out "# crozon_fep in its parent, written by scripts/handoff_sdc.tcl from constraints/crozon_fep.sdc"
puts $out {#
# Read after the parent's own clocks, with crozon_fep_instance naming the block's instance, and
# crozon_fep_mode set to func (the default) or shift. crozon_fep_clk and crozon_fep_hclk name the
# parent's clocks that reach the block's clk and hclk pins; a name that matches no clock is created
# on the pin with the block's period and uncertainty.
#
# The block is timed by its Liberty model, whose arcs carry its clock insertion delay and inner
# paths. This file adds what the model does not hold: the periods that the block was signed off at,
# the asynchronous relation of its two clocks, the test pins' values, the reset rules, and the port
# budgets. A parent that still has the block as a black box sets crozon_fep_black_box to 1, and
# the budgets are then applied at the block's pins.

if {![info exists crozon_fep_mode]} {
  set crozon_fep_mode func
}
if {$crozon_fep_mode ni {func shift}} {
  error "crozon_fep: no mode '$crozon_fep_mode'; the modes are func and shift"
}
if {![info exists crozon_fep_clk]} {
  set crozon_fep_clk crozon_fep_clk
}
if {![info exists crozon_fep_hclk]} {
  set crozon_fep_hclk crozon_fep_hclk
}
if {![info exists crozon_fep_black_box]} {
  set crozon_fep_black_box 0
}

proc crozon_fep_pins {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet $::crozon_fep_instance/$name]
    if {![llength $found]} {
      error "crozon_fep: no pin $::crozon_fep_instance/$name"
    }
    lappend pins {*}$found
  }
  return $pins
}

# A parent clock no faster than the block's, or one created on the pin
proc crozon_fep_clock {name pin period setup hold} {
  if {[llength [get_clocks -quiet $name]]} {
    if {[get_property [get_clocks $name] period] < $period} {
      error "crozon_fep: clock $name is faster than the block's $period ns at $pin"
    }
    return
  }
  create_clock -name $name -period $period [crozon_fep_pins $pin]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
}}

# Driver and load that the block was signed off with
foreach fact [dict get $handoff::facts func] {
  switch [lindex $fact 0] {
    driver {set driver [lindex $fact 1]}
    load {set load [lindex $fact 1]}
  }
}

foreach mode {func shift} {
  lassign [mode_facts $mode] clocks cases budgets exceptions
  puts $out ""
  puts $out "# Mode $mode"
  puts $out "if \{\$crozon_fep_mode eq \"$mode\"\} \{"

  puts $out "  # Clocks at the block's pins"
  dict for {name clock} $clocks {
    set variable [expr {$name eq "clk" ? "crozon_fep_clk" : "crozon_fep_hclk"}]
    set figures [lmap key {period setup hold} {number [dict get $clock $key]}]
    puts $out "  crozon_fep_clock \$$variable [dict get $clock pin] [join $figures]"
  }
  puts $out "  set crozon_fep_clocks \[dict create clk \$crozon_fep_clk hclk \$crozon_fep_hclk\]"

  puts $out ""
  puts $out "  # Test pins"
  set by_value {}
  dict for {port value} $cases {
    dict lappend by_value $value $port
  }
  dict for {value ports} $by_value {
    puts $out "  set_case_analysis $value [pins_text $ports]"
  }

  # Ports grouped by identical budget
  # Ports grouped by identical budget; a reset with its own bound has none
  set groups {}
  dict for {port budget} $budgets {
    if {![dict exists $exceptions $port max_delay]} {
      dict lappend groups $budget $port
    }
  }
  puts $out ""
  puts $out "  # Port budgets in ns from the clock edge at the block's registers: how much of the cycle"
  puts $out "  # the parent may take before a block input or after a block output"
  puts $out "  set crozon_fep_budgets \{"
  dict for {budget ports} $groups {
    dict for {direction by_clock} $budget {
      dict for {clock sides} $by_clock {
        set max [number [dict get $sides max]]
        set min [number [dict get $sides min]]
        puts $out "    {$direction $clock $max $min {[join [folded $ports]]}}"
      }
    }
  }
  puts $out "  \}"
  puts $out {  if {$crozon_fep_black_box} {
    foreach budget $crozon_fep_budgets {
      lassign $budget direction clock max min names
      set parent_clock [dict get $crozon_fep_clocks $clock]
      set period [get_property [get_clocks $parent_clock] period]
      if {$direction eq "input"} {
        set_output_delay -clock $parent_clock -add_delay -max [expr {$period - $max}] [crozon_fep_pins $names]
        set_output_delay -clock $parent_clock -add_delay -min [expr {-$min}] [crozon_fep_pins $names]
      } else {
        set_input_delay -clock $parent_clock -add_delay -max [expr {$period - $max}] [crozon_fep_pins $names]
        set_input_delay -clock $parent_clock -add_delay -min $min [crozon_fep_pins $names]
      }
    }
  }}

  puts $out ""
  puts $out "  # Resets"
  if {[dict size $exceptions]} {
    dict for {port rules} $exceptions {
      if {[dict exists $rules max_delay]} {
        puts $out "  # $port asserts asynchronously and is released through the block's own synchronizer: its"
        puts $out "  # wire is bounded to one core cycle, and it has no hold relation"
        puts $out "  set_max_delay -ignore_clock_latency [number [dict get $rules max_delay]] -to [pins_text $port]"
      }
      if {[dict exists $rules false_path]} {
        puts $out "  set_false_path -[dict get $rules false_path] -to [pins_text $port]"
      }
    }
  } else {
    puts $out "  # Both resets come from the tester and are timed as inputs"
  }
  puts $out "\}"
}

puts $out {
# clk and hclk are asynchronous: the block moves data between them only through its own
# synchronizers and handshake. This takes every path between the two clocks out of timing, the
# parent's too, so the parent's own crossings between them need synchronizers of their own.}
puts $out "set_clock_groups -asynchronous -name crozon_fep_clocks \\"
puts $out {  -group [get_clocks $crozon_fep_clk] -group [get_clocks $crozon_fep_hclk]}
puts $out ""
puts $out "# The block was signed off with every input driven by $driver and every output loaded with [expr {round($load * 1000)}] fF."
puts $out "# hresetn must be released in step with hclk, and each reset must last at least 100 ns."
close $out
puts "handoff_sdc.tcl: $::env(HANDOFF_SDC) written"
