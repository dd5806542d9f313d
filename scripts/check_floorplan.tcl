# Holds a placed database and the flow's settings to the floorplan and scan plan of the block
# specification. Usage:
#   CHECK_ODB=placed.odb CHECK_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# Targets from the specification's Floorplan and scan sections
set utilization_target 53.0
set utilization_tolerance 3.0
set halo_target 40.0
set north_row {u_symbuf.u_sbuf0_lo.u_macro u_symbuf.u_sbuf0_hi.u_macro u_twiddle.u_table.u_macro u_deint.u_dint_lo.u_macro}
set south_row {u_symbuf.u_sbuf1_lo.u_macro u_symbuf.u_sbuf1_hi.u_macro u_pilot.u_cpilot.u_macro u_deint.u_dint_hi.u_macro}
set chain_clocks {clk clk clk clk clk clk clk hclk}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set interface_document [file join [file dirname [info script]] .. doc interface.rst]

# Each topic prints its first ten misses and counts the rest.
set misses 0
set misses_by_topic {}
proc miss {topic text} {
  upvar #0 misses misses misses_by_topic by_topic
  incr misses
  dict incr by_topic $topic
  if {[dict get $by_topic $topic] <= 10} {
    puts "FAIL $topic: $text"
  }
}

proc pass {topic text} {
  puts "ok   $topic: $text"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Flow settings: 'export NAME = value' lines of the configuration
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    miss settings "$name is not set"
    return ""
  }
  dict get $settings $name
}

proc unhier {name} {
  string map {/ . \\ {}} $name
}

# Utilization, macros counted, fill left out
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($microns * $microns)}]
  if {[$master isBlock]} {
    dict set macros [unhier [$inst getName]] $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    if {![$inst isPlaced]} {
      miss placement "[$inst getName] is not placed"
    }
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($microns * $microns)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "%.1f%% of %.0f x %.0f um, target %.0f%% within %.0f points" $utilization \
  [expr {[$core dx] / $microns}] [expr {[$core dy] / $microns}] $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss utilization $text
} else {
  pass utilization $text
}

# Macro rows: order, orientation, flush with the core edge, signal pins facing the channel.
# The side of the signal pins comes from the macro's LEF; MX and R180 turn it over.
proc pin_side {inst} {
  set master [$inst getMaster]
  set low [$master getHeight]
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set low [expr {min($low, [$shape yMin])}]
        set high [expr {max($high, [$shape yMax])}]
      }
    }
  }
  set side [expr {$high < 0.1 * [$master getHeight] ? "south" : ($low > 0.9 * [$master getHeight] ? "north" : "both")}]
  if {[$inst getOrient] in {MX R180}} {
    set side [string map {south north north south} $side]
  }
  return $side
}

set before $misses
foreach {row orientation edge} [list $north_row R0 north $south_row MX south] {
  set previous_east ""
  foreach name $row {
    if {![dict exists $macros $name]} {
      miss "macro orientation" "$name is missing"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      miss "macro orientation" "$name is [$inst getOrient], the $edge row needs $orientation"
    }
    set facing [expr {$edge eq "north" ? "south" : "north"}]
    if {[pin_side $inst] ne $facing} {
      miss "macro orientation" "$name has its pins facing [pin_side $inst], away from the channel"
    }
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {!$flush} {
      miss "macro rows" "$name is not flush with the core's $edge edge"
    }
    if {$previous_east ne "" && [$box xMin] < $previous_east} {
      miss "macro rows" "$name is not east of the macro before it"
    }
    set previous_east [$box xMax]
  }
}
if {$misses == $before} {
  pass "macro orientation" "north row R0 and south row MX, flush with the core, pins facing the channel"
}

# Keep-outs: no cell within the halo of a macro, and the flow's halo at least the target's
set before $misses
lassign [setting $settings MACRO_PLACE_HALO] halo_x halo_y
if {$halo_x eq "" || $halo_x < $halo_target || $halo_y < $halo_target} {
  miss halos "the flow's halo '$halo_x $halo_y' is below $halo_target um"
}
set halo [expr {round($halo_target * $microns)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      miss halos "[$inst getName] lies within $halo_target um of $name"
    }
  }
}
if {$misses == $before} {
  pass halos "no cell within $halo_target um of a macro"
}

# Pin sides: each port on the edge that the interface specification gives it. West and east pins
# lie within the channel, south pins within the west zone.
set before $misses
set channel_bottom [$core yMin]
set channel_top [$core yMax]
set west_zone_right [$core xMax]
dict for {name macro} $macros {
  set box [$macro getBBox]
  if {$name in $south_row} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax] + $halo)}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin] - $halo)}]
  }
  set west_zone_right [expr {min($west_zone_right, [$box xMin] - $halo)}]
}

set edges {}
set document [open $interface_document]
foreach line [split [read $document] "\n"] {
  if {[regexp {^``(\w+)(\[\d+:\d+\])?``\s+(in|out)\s+(west|east|south|north)\s} $line -> port bus direction edge]} {
    dict set edges $port $edge
  }
}
close $document
if {![dict size $edges]} {
  miss "pin sides" "no port table found in $interface_document"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  if {![dict exists $edges $port]} {
    miss "pin sides" "$name is not in the interface specification"
    continue
  }
  set edge [dict get $edges $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west {set on_edge [expr {[$box xMin] == [$die xMin] && $y > $channel_bottom && $y < $channel_top}]}
    east {set on_edge [expr {[$box xMax] == [$die xMax] && $y > $channel_bottom && $y < $channel_top}]}
    south {set on_edge [expr {[$box yMin] == [$die yMin] && $x < $west_zone_right}]}
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
  }
  if {!$on_edge} {
    miss "pin sides" [format "%s at (%.1f, %.1f) is not on its %s span" $name [expr {$x / $microns}] [expr {$y / $microns}] $edge]
  }
}
if {$misses == $before} {
  pass "pin sides" "[llength [$block getBTerms]] ports on their edges and spans"
}

# Scan chains: traced from scan_in to scan_out through buffers
proc clock_root {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          if {[$driver findITerm $input] ne "NULL"} {
            set pin [$driver findITerm $input]
            break
          }
        }
      }
    }
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

# The next scan flop (or the scan output) fed by a net, through buffers, hold delay cells and inverter pairs
proc next_in_chain {net scan_masters} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] in $scan_masters && $pin eq "SCD"} {
        return [list flop $inst]
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set before $misses
set chained {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
    miss "scan chains" "[$inst getName] is not a scan flop"
  }
}
set index 0
foreach clock $chain_clocks {
  set input [$block findBTerm "scan_in\[$index\]"]
  set length 0
  set last ""
  set next [next_in_chain [$input getNet] $scan_masters]
  while {[lindex $next 0] eq "flop"} {
    set flop [lindex $next 1]
    if {[dict exists $chained $flop]} {
      miss "scan chains" "chain $index meets [$flop getName] a second time"
      break
    }
    dict set chained $flop $index
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $clock} {
      miss "scan chains" "chain $index ($clock) holds [$flop getName], clocked from $root"
    }
    incr length
    set last $flop
    set next [next_in_chain [[$flop findITerm Q] getNet] $scan_masters]
  }
  if {$next ne [list port "scan_out\[$index\]"]} {
    miss "scan chains" "chain $index does not end on scan_out\[$index\] after $length flops"
  } elseif {$last ne "" && [string match *meta_q* [$last getName]]} {
    miss "scan chains" "chain $index ends on the synchronizer stage [$last getName]"
  } else {
    puts "     chain $index: $length flops on $clock"
  }
  incr index
}
if {[dict size $chained] != $scan_flops} {
  miss "scan chains" "[dict size $chained] of $scan_flops scan flops are on a chain"
}
foreach {name expected} [list SCAN_CHAINS_CLK [llength [lsearch -all $chain_clocks clk]] SCAN_CHAINS_HCLK [llength [lsearch -all $chain_clocks hclk]]] {
  if {[setting $settings $name] ne $expected} {
    miss "scan chains" "the flow's $name is '[setting $settings $name]', the plan has $expected"
  }
}
if {$misses == $before} {
  pass "scan chains" "[llength $chain_clocks] chains hold all $scan_flops flops, each in one clock"
}

# Routing layers: signals up to Metal5 only, supply pins on TopMetal1, nothing on TopMetal2
set before $misses
set lowest [setting $settings MIN_ROUTING_LAYER]
set highest [setting $settings MAX_ROUTING_LAYER]
if {$highest ne [lindex $signal_layers end] || $lowest ni $signal_layers} {
  miss "routing layers" "the flow routes signals on $lowest to $highest, the plan on [lindex $signal_layers 0] to [lindex $signal_layers end]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          miss "routing layers" "supply pin [$bterm getName] is on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        miss "routing layers" "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        miss "routing layers" "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}
if {$misses == $before} {
  pass "routing layers" "signals on $lowest to $highest, supply pins on $supply_pin_layer, TopMetal2 free"
}

if {$misses} {
  dict for {topic count} $misses_by_topic {
    puts "FAIL $topic: $count misses in all"
  }
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
