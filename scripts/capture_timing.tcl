# Scan capture timing at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CAPTURE_CORNER)
set odb_file $::env(CAPTURE_ODB)
set spef_file $::env(CAPTURE_SPEF)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# This corner's Liberty alone
if {$corner ni {slow fast}} {
  fail "CAPTURE_CORNER is '$corner', not slow or fast"
}
set variable [string toupper $corner]_LIB_FILES
if {[catch {exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk \
    --eval "corner-libraries: ; @echo \$($variable)" corner-libraries} libraries] || ![llength $libraries]} {
  fail "no $variable from flow/config.mk: $libraries"
}
set inputs [list $odb_file {*}$libraries]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# Parasitics before the SDC, as sign-off reads them, and again after it, because a load that the
# SDC sets is timed wrongly until the SPEF is read once more
if {$spef_file ne ""} {
  read_spef $spef_file
}
set ::clock_tree_built 1
source $root/constraints/crozon_fep_capture.sdc
if {$spef_file ne ""} {
  read_spef $spef_file
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      missing names partly] || [llength $names] != $missing} {
    fail "cannot read the parasitic annotation report: $annotation"
  }

  # Unread inputs have no wire
  set loaded {}
  foreach name $names {
    if {[llength [get_fanout -from [sta::find_pin $name] -flat -pin_levels 1]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partly} {
    fail "[file tail $spef_file] leaves [llength $loaded] loaded drivers unannotated ([join [lrange $loaded 0 4] {, }])\
      and $partly partly annotated"
  }
}

# Clock gates and scan flops
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *]
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
if {![llength $gates]} {
  fail "no clock gate (sg13g2_slgcp_*) in $odb_file"
}
if {![llength $flops]} {
  fail "no scan flop (sg13g2_sdf*) in $odb_file"
}

# Violated checks, worst slack at each pin
set failures {}
set violations {}
proc note {path where} {
  global violations
  set value [get_property $path slack]
  if {$value < 0 && (![dict exists $violations $where] || $value < [dict get $violations $where])} {
    dict set violations $where $value
  }
  return $value
}
set paths_options {-group_path_count 1000000 -endpoint_path_count 1}

# Enable checks, worst path to each GATE and SCE pin
set gate_pins {}
foreach gate $gates {
  lappend gate_pins [$gate find_pin GATE] [$gate find_pin SCE]
}
set slack {max {} min {}}
foreach delay {max min} {
  foreach path [find_timing_paths -to $gate_pins -path_delay $delay {*}$paths_options] {
    set pin [get_full_name [$path pin]]
    set value [note $path "[$path check_role] at $pin"]
    if {![dict exists $slack $delay $pin] || $value < [dict get $slack $delay $pin]} {
      dict set slack $delay $pin $value
    }
  }
}

# scan_en from its port, the SDC's driving cell included. The settling figures count from the clock
# edge at the clock's port, which shares no path with scan_en, so a second search takes them without
# clock reconvergence pessimism removal. Both clocks have the shift period and phase, so the capture
# edge is one period after the launch for setup and the launch itself for hold.
set period [get_property [get_clocks clk] period]
if {[get_property [get_clocks hclk] period] != $period} {
  fail "clk and hclk differ in period"
}
set port [get_ports scan_en]
set earliest {}
set latest {}
set settling {}
set reached {}
foreach removal {1 0} {
  sta::set_crpr_enabled $removal
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach path [find_timing_paths -${edge}_from $port -path_delay $delay {*}$paths_options] {
        set pin [get_full_name [$path pin]]
        if {$removal} {
          note $path "[$path check_role] at $pin"
          continue
        }
        set points [get_property $path points]
        set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set required [sta::time_sta_ui [$path data_required_time]]
        if {$delay eq "max"} {
          set needed [expr {$arrival - $required + $period}]
          if {![dict exists $latest $pin] || $arrival > [dict get $latest $pin]} {
            dict set latest $pin $arrival
          }
        } else {
          set needed [expr {$required - $arrival}]
          if {![dict exists $earliest $pin] || $arrival < [dict get $earliest $pin]} {
            dict set earliest $pin $arrival
          }
        }
        dict set reached $pin $edge,$delay 1
        if {![dict exists $settling $edge,$delay] || $needed > [lindex [dict get $settling $edge,$delay] 0]} {
          dict set settling $edge,$delay [list $needed $pin [get_full_name [$path target_clk]]]
        }
      }
    }
  }
}

# Coverage
set cases {rise,max rise,min fall,max fall,min}
set unreached 0
foreach gate $gates {
  set name [get_full_name $gate]
  set sce [$gate find_pin SCE]
  set found 0
  foreach case $cases {
    incr found [dict exists $reached [get_full_name $sce] $case]
  }
  if {$found == 0} {
    incr unreached
    set sources [lsort -unique [lmap pin [get_fanin -to $sce -startpoints_only -flat -trace_arcs all] {get_full_name $pin}]]
    lappend failures "$name: SCE not reached by scan_en (its fanin starts at [join $sources {, }])"
  } elseif {$found < [llength $cases]} {
    lappend failures "$name: SCE reached by scan_en in $found of the [llength $cases] cases of edge and check"
  }
  foreach delay {max min} {
    if {![dict exists $slack $delay [get_full_name [$gate find_pin GATE]]]} {
      lappend failures "$name: GATE has no [dict get {max setup min hold} $delay] check"
    }
  }
}
if {$unreached} {
  lappend failures "$unreached of [llength $gates] clock gates: SCE not reached by scan_en"
}

set flop_pins {}
set missed {}
foreach flop $flops {
  set pin [get_full_name [$flop find_pin SCE]]
  lappend flop_pins $pin
  foreach case $cases {
    if {![dict exists $reached $pin $case]} {
      lappend missed $pin
      break
    }
  }
}
if {[llength $missed]} {
  lappend failures "[llength $missed] of [llength $flops] scan flops: SCE not reached by scan_en in every case\
    of edge and check (first [lindex $missed 0])"
}

if {$spef_file eq ""} {
  lappend failures "no parasitics"
}
set violations [lsort -real -stride 2 -index 1 $violations]
foreach {where value} [lrange $violations 0 39] {
  lappend failures [format "slack %.3f ns, %s" $value $where]
}
if {[dict size $violations]} {
  lappend failures "[dict size $violations] violated checks"
}

# Slew, capacitance and fanout on the scan_en and scan_mode trees. Both modes of sign-off hold these
# ports constant, which takes their nets out of the fanout and capacitance checks, so both are freed here.
unset_case_analysis [get_ports scan_mode]
set fanout_limit [expr {[info exists ::env(CAPTURE_FANOUT_LIMIT)] ? $::env(CAPTURE_FANOUT_LIMIT) : 8}]
if {[info exists ::env(CAPTURE_FANOUT_LIMIT)]} {
  set_max_fanout $fanout_limit [current_design]
}
set block [ord::get_db_block]
set trees {}
foreach name {scan_en scan_mode} {
  set queue [list [[$block findBTerm $name] getNet]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict set trees $name $nets
}
set tree_pins {}
set most_loads {}
foreach name {scan_en scan_mode} {
  set most 0
  set widest ""
  foreach net [dict get $trees $name] {
    set loads 0
    foreach iterm [$net getITerms] {
      dict set tree_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $name
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $most} {
      set most $loads
      set widest [$net getName]
    }
    if {$loads > $fanout_limit} {
      lappend failures "$name tree: [$net getName] has $loads loads, over the fanout limit of $fanout_limit"
    }
  }
  dict set most_loads $name [list $most $widest [llength [dict get $trees $name]]]
}
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set tree_violations {scan_en 0 scan_mode 0}
foreach line [split $electrical \n] {
  if {[regexp {^\s*(\S+)\s.*VIOLATED} [string map {\\ {}} $line] -> pin] && [dict exists $tree_pins $pin]} {
    dict incr tree_violations [dict get $tree_pins $pin]
    lappend failures "[dict get $tree_pins $pin] tree: [string trim $line]"
  }
}

# Report
proc figure {table key} {
  if {![dict exists $table $key]} {
    return -
  }
  format %.3f [dict get $table $key]
}
proc extreme {function table pins} {
  set values {}
  foreach pin $pins {
    if {[dict exists $table $pin]} {
      lappend values [dict get $table $pin]
    }
  }
  if {![llength $values]} {
    return -
  }
  format %.3f [tcl::mathfunc::$function {*}$values]
}

puts ""
puts [format "Scan capture at the %s corner, clk and hclk at %g ns" $corner $period]
puts "Database $odb_file"
puts "Parasitics [expr {$spef_file eq {} ? {none} : $spef_file}]"
puts ""
puts "Slack in ns; scan_en arrival in ns from its port"
puts [format "%-44s %10s %10s %10s %10s %10s %10s" "clock gate" "GATE setup" "GATE hold" "SCE setup" "SCE hold" "earliest" "latest"]
set enable_pins {}
set sce_pins {}
foreach gate $gates {
  set enable [get_full_name [$gate find_pin GATE]]
  set sce [get_full_name [$gate find_pin SCE]]
  lappend enable_pins $enable
  lappend sce_pins $sce
  puts [format "%-44s %10s %10s %10s %10s %10s %10s" [get_full_name $gate] [figure [dict get $slack max] $enable] \
    [figure [dict get $slack min] $enable] [figure [dict get $slack max] $sce] [figure [dict get $slack min] $sce] \
    [figure $earliest $sce] [figure $latest $sce]]
}

puts ""
puts "Clock gates: [llength $gates]"
puts "  worst slack: GATE setup [extreme min [dict get $slack max] $enable_pins] ns,\
  hold [extreme min [dict get $slack min] $enable_pins] ns;\
  SCE setup [extreme min [dict get $slack max] $sce_pins] ns, hold [extreme min [dict get $slack min] $sce_pins] ns"
puts "  scan_en at SCE: earliest [extreme min $earliest $sce_pins] ns, latest [extreme max $latest $sce_pins] ns"
puts "Scan flops: [llength $flops]"
puts "  scan_en at SCE: earliest [extreme min $earliest $flop_pins] ns, latest [extreme max $latest $flop_pins] ns"

foreach name {scan_en scan_mode} {
  lassign [dict get $most_loads $name] most widest count
  puts "$name tree: $count nets, at most $most loads ($widest) against $fanout_limit;\
    slew, capacitance and fanout violations on its pins: [dict get $tree_violations $name]"
}

# Settling at the port
puts ""
puts "scan_en at its port against the clock edge at the clock port, uncertainty included (ns)"
foreach {case text} {
  fall,max "fall before the capture edge"
  fall,min "fall after the last shift edge"
  rise,min "rise after the capture edge"
  rise,max "rise before the next shift edge"
} {
  if {[dict exists $settling $case]} {
    lassign [dict get $settling $case] needed pin clock
    puts [format "  %-32s %7.3f  (%s, %s)" $text $needed $pin $clock]
  } else {
    puts [format "  %-32s %7s" $text -]
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts [format "PASS %d clock gates and %d scan flops at the %s corner: scan_en must fall %.3f ns before a capture edge\
  and stay low %.3f ns after it" [llength $gates] [llength $flops] $corner \
  [lindex [dict get $settling fall,max] 0] [lindex [dict get $settling rise,min] 0]]
