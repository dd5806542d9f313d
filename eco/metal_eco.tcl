# Metal-only patch on the signed database: the pins of the plan move to their new nets, the wires
# of every touched net are destroyed, and those nets alone are routed again, incrementally. No
# cell is added, removed, resized or moved, so fill stays as it was, and an antenna is mended by
# the router's layer changes only: a diode is a base-layer cell.
# Usage (through the flow's environment): METAL_IN=6_final.odb METAL_PATCH=patch.tsv METAL_OUT=6_1_fill.odb

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(METAL_IN)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc placement {} {
  set list {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend list "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $list
}

set cells_before [placement]

# Plan
set moves {}
set table [open $::env(METAL_PATCH)]
gets $table
while {[gets $table line] >= 0} {
  lappend moves [lrange [split $line "\t"] 0 3]
}
close $table
if {![llength $moves]} {
  error "metal_eco: the patch is empty"
}

global_route -start_incremental

# Reconnect
set touched {}
foreach move $moves {
  lassign $move cell pin from to
  set iterm [[$block findInst $cell] findITerm $pin]
  if {[[$iterm getNet] getName] ne $from} {
    error "metal_eco: $cell/$pin is not on $from"
  }
  set net [$block findNet $to]
  $iterm disconnect
  $iterm connect $net
  dict set touched $from 1
  dict set touched $to 1
  puts "metal_eco: $cell/$pin moved from $from to $to"
}

dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

global_route -end_incremental -verbose

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_metal_route_drc.rpt]
detailed_route {*}$route_args

# Antennas: jumpers to a higher layer in the global route, then the router again
set rounds 0
while {[set violations [check_antennas]] && $rounds < 3} {
  puts "metal_eco: $violations antenna violations, mended by layer changes"
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr rounds
}
# A net that layer changes cannot mend is left for sign-off's antenna check, with its ratios listed
if {[set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antenna.rpt]]} {
  puts "metal_eco: $violations antenna violations left after $rounds rounds of layer changes, listed in 6_metal_antenna.rpt"
}

# The base layers must be as they were
if {[placement] ne $cells_before} {
  error "metal_eco: the cells or their places changed"
}
puts "metal_eco: [llength $cells_before] cells, none added, removed, resized or moved"

write_db $::env(METAL_OUT)
