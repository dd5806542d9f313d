# Last fixes on the routed database, routed again incrementally: slew, capacitance, setup and
# hold at both corners on the extracted wires, and an output buffer on any scan output still
# without one. The flow leaves little of this, and a round that changes nothing keeps the
# routing.
# Usage (through the flow's environment): ECO_IN=6_final.odb ECO_OUT=6_1_fill.odb

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Pins of every signal net with their cell and place, to find the nets that the edits touch:
# a resized cell keeps its place but not its pin shapes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup, slew and capacitance on the routed wires, extracted and scaled for each corner as
# sign-off scales them. Placement estimates hid a setup miss of 0.26 ns at the slow corner and
# eight slew misses on one net, which only the routed capacitance shows.
# Extraction rewrites the wires it reads, which the router then refuses (DRT-1010), so it runs
# in sessions of its own on the routed database.
set root [file normalize [file join [file dirname $::env(RUN_SCRIPT)] ..]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef($corner) $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  exec -ignorestderr env HANDOFF_ODB=$::env(ECO_IN) HANDOFF_RULES=$::env(RCX_RULES) HANDOFF_C_SCALE=$scale \
    HANDOFF_SPEF=$spef($corner) openroad -exit -no_init -no_splash $root/scripts/handoff_spef.tcl \
    > $::env(LOG_DIR)/6_0_eco_extract_$corner.log
  read_spef -corner $corner $spef($corner)
}

# Port budgets count from the register nearest the tree's mean arrival, so the SDC is read once
# the tree has its extracted wires. Read before them, it chose a register that the fast corner
# clocks 0.09 ns earlier, and every input hold check was that much harder than at sign-off.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# Clock slew at the clock pins on the extracted wires. Sign-off allows 150 ps at the typical
# corner; on latency-3's extraction a clock pin's typical slew was 0.615 to 0.74 times its slow
# one, so 0.22 ns at the slow corner is at most about 163 ps and, on the slow leaves that matter
# (ratio 0.615), about 135 ps. The tree stage judges slew on estimates, which read a leaf 3% under
# to 40% over the extraction; this catches what it missed. A buffer that drives a clock pin over
# 0.22 ns is sized up one step, keeping its place and its net's wires; a pin still over after
# three steps is listed.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.22} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      continue
    }
    dict set over [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  set upsized 0
  dict for {name pin} $over {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_sizes $master]} {
      replace_cell $name [dict get $clock_sizes $master]
      incr upsized
    } else {
      puts "eco.tcl: clock slew over 0.22 ns at the slow corner at $pin, behind $name ($master), not sized"
    }
  }
  puts "eco.tcl: [dict size $over] clock drivers over 0.22 ns of slew at the slow corner, $upsized sized up"
  if {!$upsized} {
    break
  }
}

# Setup to 0.65 ns on the extracted wires, so that sign-off's own extraction keeps the 0.6 ns of
# the release target
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.65 -verbose

# Hold on the same extracted wires. Repaired on placement estimates instead, a fast-corner hold
# path kept 26 ps of the 100 ps margin at sign-off.
# A hold cell goes only where its path keeps 0.708 ns of setup after it, the cell_ready path's
# slack in release 1.0 and more than the 0.6 ns of any other path, and never on the port net of
# cell_ready, which all its paths share. One delay cell on that net had taken 0.38 ns of setup
# for 0.04 ns of hold.
set ready_net [get_nets cell_ready]
set_dont_touch $ready_net
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.708 -verbose
unset_dont_touch $ready_net

# Hold left by the repair
set hold_violations [sta::endpoint_violation_count min]
puts "eco.tcl: $hold_violations hold violations left on the extracted wires"
if {$hold_violations > 0} {
  report_checks -path_delay min -slack_max 0 -group_path_count $hold_violations -endpoint_path_count 1 \
    -format end -digits 3
}
report_worst_slack -min -digits 3
detailed_placement

# The hold buffers' nets have no extracted wires. A delay cell left to drive a long wire to a
# macro's data pin broke its slew limit by half at the slow corner, so slew, capacitance and
# fanout are repaired once more on placement estimates, which cover the new nets.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement

# Each scan output needs a buffer of its own beside its pin (scan_stitch.tcl places one). A port
# that the last flop of its chain still drives gets one here.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return 0
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}
}

set buffered 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {[port_buffered $bterm]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_out_eco_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 4 * $microns}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm X] connect $port_net

  # A net named after the port would be read back as the port itself, with two drivers
  if {[$net getName] eq [$bterm getName]} {
    $net rename scan_chain_end_$index
  }
  incr buffered
}
puts "eco.tcl: $buffered scan outputs buffered"
global_connect
detailed_placement

check_placement -verbose

# Size of the round
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
puts "eco.tcl: $added cells added, $resized resized, $removed removed"

# Nets whose pins changed, moved or were resized lose their wires and are routed again
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco.tcl: $rerouted nets to route again"

# With nothing touched and no antenna violation left by the flow, the routing stands as it is.
if {$rerouted > 0 || [check_antennas] > 0} {
  global_route

  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
