# Clock arrivals at single pins, in ns, for the clock-tree hooks and the skew report.
# arrival_at PIN SIDE: {corner ns ...} of the rising clock edge at PIN, early (min) or late (max).

proc ::arrival_at {pin_name side} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
      continue
    }
    if {$mark ne "^"} {
      continue
    }
    set ns [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {[dict exists $found $corner]} {
      set ns [expr {$side eq "max" ? max($ns, [dict get $found $corner]) : min($ns, [dict get $found $corner])}]
    }
    dict set found $corner $ns
  }
  $paths finish
  if {![dict size $found]} {
    error "arrival_at: no clock reaches $pin_name"
  }
  return $found
}

# Register clock pins of one clock, macros and clock gates left out
proc ::register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# {corner {min mean max}} over a list of pins, at the given side
proc ::arrival_spread {pins side} {
  set lists {}
  foreach pin $pins {
    dict for {corner ns} [::arrival_at $pin $side] {
      dict lappend lists $corner $ns
    }
  }
  set spread {}
  dict for {corner values} $lists {
    set sum [tcl::mathop::+ {*}$values]
    dict set spread $corner [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $spread
}
