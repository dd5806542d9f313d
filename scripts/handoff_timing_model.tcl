# Liberty model of the block at one corner in mode func, from the routed database and that
# corner's parasitics. One session a corner: with both corners loaded, the fast model would get
# the slow corner's clock-to-output and hide hold misses at the parent.
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_CORNER=slow HANDOFF_SPEF=slow.spef HANDOFF_LIB=crozon_fep_slow.lib
#        openroad -exit -no_init scripts/handoff_timing_model.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(HANDOFF_CORNER)

# This corner's Liberty files, from the flow's settings
set variable [string toupper $corner]_LIB_FILES
set libraries [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk \
  --eval "corner-libraries: ; @echo \$($variable)" corner-libraries]
if {![llength $libraries]} {
  error "handoff_timing_model.tcl: $variable is empty in flow/config.mk"
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The block's own SDC in mode func, with the tree built. The parent's drivers are its own: the
# SDC's driving cell would count into every arc from the clock pins, so it is left out here.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $root/constraints/crozon_fep.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The clocks' source latency belongs to the parent
set_clock_latency -source 0 [all_clocks]

# The macro branch is left out of the model. write_timing_model gives the clock pin the earliest
# arrival at any clock sink as its minimum tree path, and OpenSTA times a parent's hold with it, so
# the SRAMs' early branch made every output seem to change 1.7 ns early. The branch reaches no
# pin's path: every SRAM input comes from a register and its read data goes into one.
set_disable_timing [get_cells clkm_root]

# Mean arrival of each clock at its registers, for a parent balanced to the block
if {[info exists ::env(HANDOFF_LATENCY)]} {
  set out [open $::env(HANDOFF_LATENCY) w]
  foreach clock {clk hclk} {
    puts $out "$clock [format %.3f [mean_clock_arrival $clock]]"
  }
  close $out
}

set model $::env(HANDOFF_LIB).model
write_timing_model -library_name crozon_fep_$corner -cell_name crozon_fep $model

# Title line with the generator and the database
set in [open $model]
set text [read $in]
close $in
file delete $model
set out [open $::env(HANDOFF_LIB) w]
set title "crozon_fep at the $corner corner, mode func"
puts $out "/* $title, written by scripts/handoff_timing_model.tcl from $::env(HANDOFF_ODB) */"
puts -nonewline $out $text
close $out
puts "handoff_timing_model.tcl: $::env(HANDOFF_LIB) written"
