# Abstract LEF of the block from its routed database, with obstructions and antenna areas of our own
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_LEF=crozon_fep.lef openroad -exit -no_init scripts/handoff_lef.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set abstract $::env(HANDOFF_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set in [open $abstract]
set lines [split [string trimright [read $in] \n] \n]
close $in
file delete $abstract

# A number in a nested dict, 0 where it is missing
proc known {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0
}

# Antenna areas of the cells' pins, from the LEF files that the flow reads. write_abstract_lef
# gives the block's pins none, and the parent's antenna check needs the gate and diffusion area
# behind each pin.
set lef_files [exec -ignorestderr env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $root/flow/config.mk \
  --eval "lef-files: ; @echo \$(SC_LEF) \$(ADDITIONAL_LEFS)" lef-files]
set gate_area {}
set diff_area {}
foreach lef_file $lef_files {
  set in [open $lef_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area] && $pin ne ""} {
      dict set gate_area $macro/$pin [expr {[known $gate_area $macro/$pin] + $area}]
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area] && $pin ne ""} {
      dict set diff_area $macro/$pin [expr {[known $diff_area $macro/$pin] + $area}]
    }
  }
  close $in
}

# Gate and diffusion area on each signal port's net
set port_antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set gate [expr {$gate + [known $gate_area $key]}]
    set diff [expr {$diff + [known $diff_area $key]}]
  }
  dict set port_antenna [$bterm getName] [list $gate $diff]
}

# Pin shapes by layer and edge
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] == [$die xMin]} {
        dict lappend edge_pins [list $layer west] $shape
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend edge_pins [list $layer east] $shape
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend edge_pins [list $layer south] $shape
      } else {
        dict lappend edge_pins [list $layer north] $shape
      }
    }
  }
}

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc rect {x1 y1 x2 y2} {
  return "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Obstructions. write_abstract_lef covers the pins with them and stops short of the top edge, so
# they are redrawn: Metal1 to Metal5 over the whole outline, TopMetal1 left to the supply pins and
# TopMetal2 free. Where a layer has pins on an edge, the strip as deep as the pins is blocked only
# between them, where the block's wires reach the pins, so that the parent reaches each pin from
# outside the edge.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {"  OBS"}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lassign $die_box x_min y_min x_max y_max
  set rects {}
  foreach edge {west east south north} {
    if {[dict exists $edge_pins [list $layer $edge]]} {
      set shapes [dict get $edge_pins [list $layer $edge]]
      switch $edge {
        west {
          set depth [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]]
          set x_min $depth
        }
        east {
          set depth [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]]
          set x_max $depth
        }
        south {
          set depth [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
          set y_min $depth
        }
        north {
          set depth [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
          set y_max $depth
        }
      }
      # Gaps between the pins along the edge
      if {$edge in {west east}} {
        set from [lindex $die_box 1]
        foreach shape [lsort -integer -index 1 $shapes] {
          if {[lindex $shape 1] > $from} {
            lappend rects [list $edge $from [lindex $shape 1]]
          }
          set from [lindex $shape 3]
        }
        lappend rects [list $edge $from [lindex $die_box 3]]
      } else {
        set from [lindex $die_box 0]
        foreach shape [lsort -integer -index 0 $shapes] {
          if {[lindex $shape 0] > $from} {
            lappend rects [list $edge $from [lindex $shape 0]]
          }
          set from [lindex $shape 2]
        }
        lappend rects [list $edge $from [lindex $die_box 2]]
      }
      dict set depths $layer $edge $depth
    }
  }
  lappend obstructions "    LAYER $layer ;" [rect $x_min $y_min $x_max $y_max]
  foreach gap $rects {
    lassign $gap edge low high
    set depth [dict get $depths $layer $edge]
    switch $edge {
      west {lappend obstructions [rect [lindex $die_box 0] $low $depth $high]}
      east {lappend obstructions [rect $depth $low [lindex $die_box 2] $high]}
      south {lappend obstructions [rect $low [lindex $die_box 1] $high $depth]}
      north {lappend obstructions [rect $low $depth $high [lindex $die_box 3]]}
    }
  }
}
lappend obstructions "  END"

# The abstract with the new obstructions and the antenna areas
set out [open $::env(HANDOFF_LEF) w]
puts $out "# crozon_fep abstract, written by scripts/handoff_lef.tcl from $::env(HANDOFF_ODB)"
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set skipping 1
    puts $out [join $obstructions \n]
    continue
  }
  if {$skipping} {
    if {[regexp {^\s*END\s*$} $line]} {
      set skipping 0
    }
    continue
  }
  puts $out $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set current $pin
  } elseif {[regexp {^\s*USE SIGNAL} $line]} {
    lassign [dict get $port_antenna $current] gate diff
    if {$diff > 0} {
      puts $out "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    if {$gate > 0} {
      puts $out "    ANTENNAMODEL OXIDE1 ;"
      puts $out "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
  }
}
close $out
puts "handoff_lef.tcl: $::env(HANDOFF_LEF) written"
