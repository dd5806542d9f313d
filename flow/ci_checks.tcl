# Checks on the globally placed design for every landing: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies, in each mode.
# Run by 'make flow-ci' through the flow's own environment.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {failures_name text} {
  upvar 1 $failures_name failures
  lappend failures $text
  puts "FAIL $text"
}

# Each pattern of a query that finds nothing is counted while the constraints are read.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    set options [lrange $args 0 end-1]
    if {"-of_objects" ni $options && "-filter" ni $options} {
      foreach pattern [lindex $args end] {
        if {![llength [::ci_QUERY -quiet {*}$options [list $pattern]]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    } elseif {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

foreach mode {flow func shift} {
  sta::clear_sta
  set ::empty_queries {}
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    fail failures "constraints in $mode: $message"
    continue
  }
  foreach query $::empty_queries {
    fail failures "constraints in $mode: $query matches nothing"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay
  set report [sta::redirect_string_end]
  if {[regexp {\S} $report]} {
    fail failures "unconstrained endpoints or inputs in $mode:\n$report"
  } else {
    puts "ok: constraints in $mode match, every endpoint and input is constrained"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    fail failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "ok: [llength $macros] macros checked"

# Supplies: every supply pin on its net, and every net of the grid joined up to the macros. Cells
# are not yet legalized onto the rails here, so the grid check leaves them out.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      fail failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_power_grid_$net.rpt} message] || !$message} {
    fail failures "supply $net is not joined up: see $::env(REPORTS_DIR)/ci_power_grid_$net.rpt"
  } else {
    puts "ok: supply $net is joined up"
  }
}

if {[llength $failures]} {
  puts "flow-ci: [llength $failures] failures"
  exit 1
}
puts "flow-ci: all checks passed"
