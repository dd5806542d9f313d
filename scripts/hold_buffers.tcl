# Hold buffer area against the specification's limit of 8% of the cell area (Targets)

set limit_pct 8.0
if {[info exists ::env(HOLD_LIMIT_PCT)] && $::env(HOLD_LIMIT_PCT) ne ""} {
  set limit_pct $::env(HOLD_LIMIT_PCT)
}
set odb_file $::env(HOLD_ODB)
set clock_ports {clk hclk}

read_db $odb_file
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  global microns
  expr {[$master getWidth] * double([$master getHeight]) / ($microns * $microns)}
}

# Clock tree: every buffer, inverter, delay cell and clock gate reached from a clock port
# through its clock input
set clock_tree {}
set nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock port $port is missing or unconnected"
    exit 1
  }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $clock_tree [$inst getName]]} continue
    if {!([regexp {^sg13g2_(buf|inv|dlygate)} $master_name] && $pin eq "A") && !([string match *lgcp* $master_name] && $pin eq "CLK")} {
      continue
    }
    dict set clock_tree [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Cell area by kind. repair_timing names every hold buffer it inserts hold<N>. Port buffers and
# design and setup repair use other names (input, output, place, fanout, wire, load, max, rebuffer,
# split, clone), CTS uses clkbuf, clkload and delaybuf, and the flow's own branch clkm and clkr.
set kinds {hold clock buffer logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set excluded_count 0
set excluded_area 0.0
set macro_count 0
set hold_masters {}
set odd_holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr excluded_count
    set excluded_area [expr {$excluded_area + [master_area $master]}]
    continue
  }
  set is_buffer [regexp {^sg13g2_(buf|dlygate)} $master_name]
  if {[dict exists $clock_tree $name]} {
    set kind clock
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
      lappend odd_holds "$name ($master_name) is on the clock tree, counted as clock tree"
    }
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    set kind hold
    if {!$is_buffer} {
      lappend odd_holds "$name ($master_name) is no buffer or delay cell, counted as hold buffer"
    }
    dict incr hold_masters $master_name
  } elseif {$is_buffer || [string match sg13g2_inv_* $master_name]} {
    set kind buffer
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set cell_area 0.0
set cell_count 0
foreach kind $kinds {
  set cell_area [expr {$cell_area + $area($kind)}]
  incr cell_count $count($kind)
}
if {$cell_area <= 0.0} {
  puts "FAIL no standard cells in $odb_file"
  exit 1
}

# Hold repair seen in the flow's finished logs up to the database's stage (3_place.odb: logs 1 to 3)
set logged {}
set stage_limit 9
if {[regexp {^([0-9])_} [file tail $odb_file] -> stage]} {
  set stage_limit $stage
}
if {[info exists ::env(HOLD_LOG_DIR)] && $::env(HOLD_LOG_DIR) ne ""} {
  foreach log [lsort [glob -nocomplain -directory $::env(HOLD_LOG_DIR) {[0-9]_*.log}]] {
    if {[string index [file tail $log] 0] > $stage_limit || [string match *.tmp.log $log]} continue
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> inserted]} {
        dict incr logged [file tail $log] $inserted
      } elseif {[string match "*No hold violations found*" $line]} {
        dict incr logged [file tail $log] 0
      }
    }
    close $channel
  }
}

# Report
puts "Hold buffers in $odb_file"
puts ""
puts [format "%-13s %7s %12s %8s" kind cells "area um2" "% cells"]
foreach kind $kinds label {"hold buffers" "clock tree" "other buffers" logic} {
  puts [format "%-13s %7d %12.1f %8.2f" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $cell_area}]]
}
puts [format "%-13s %7d %12.1f %8.2f" "cell area" $cell_count $cell_area 100.0]
puts ""
puts "The cell area counts logic (registers, clock gates and tie cells included), buffers, inverters, delay cells,"
puts "the clock tree and the hold buffers. Fill, decap and antenna cells ([format %.1f $excluded_area] um2 in\
  $excluded_count cells) and the $macro_count macros are excluded."
puts "The clock tree is every buffer, inverter, delay cell and clock gate driven from [join $clock_ports { or }] through its clock input."
if {[dict size $hold_masters]} {
  set masters {}
  dict for {master number} [lsort -stride 2 $hold_masters] {
    lappend masters "$master $number"
  }
  puts "Hold buffers by cell: [join $masters {, }]"
}
foreach note $odd_holds {
  puts "Note: $note"
}
if {[dict size $logged]} {
  set entries {}
  set logged_total 0
  dict for {log inserted} $logged {
    lappend entries "$log $inserted"
    incr logged_total $inserted
  }
  puts "Hold buffers inserted according to the logs: [join $entries {, }] (total $logged_total; later repair can resize or remove some)"
}
puts ""

set percent [expr {100.0 * $area(hold) / $cell_area}]
set summary [format "%d hold buffers, %.1f um2, %.3f%% of %.1f um2 cell area, limit %s%%" $count(hold) $area(hold) $percent $cell_area $limit_pct]

# Nothing found after a hold repair means the naming has changed, not that the design is clean
set repaired 0
if {[dict size $logged]} {
  set repaired [expr {[tcl::mathop::+ {*}[dict values $logged]] > 0}]
} elseif {[$block findInst clkm_root] ne "NULL" || [llength [dict keys $clock_tree clkbuf*]]} {
  set repaired 1
}
if {$count(hold) == 0 && $repaired} {
  puts "FAIL hold buffers: none identified, but the design has had hold repair ($summary)"
  exit 1
}
if {$percent >= $limit_pct} {
  puts "FAIL hold buffers: $summary"
  exit 1
}
puts "PASS hold buffers: $summary"
