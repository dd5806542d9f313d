# Pins by edge, grouped by interface. West and east pins stay within the height of the central
# channel, between the two macro rows and their halos; south pins stay in the west zone.

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Tallest macro: the height of both rows
set row_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_height [expr {max($row_height, [[$inst getMaster] getHeight])}]
  }
}
set channel_bottom [expr {([$core yMin] + $row_height) / double($microns) + $halo_y}]
set channel_top [expr {([$core yMax] - $row_height) / double($microns) - $halo_y}]

# Interfaces in order along each edge, south to north and west to east
set west_pins {
  ahb_readyout ahb_resp ahb_rdata[*]
  ahb_sel ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_addr[*] ahb_wdata[*] ahb_ready
  hclk hresetn
  clk rst_n
  smp_valid smp_sym_start smp_i[*] smp_q[*]
}
set east_pins {
  pilot_valid pilot_index[*] pilot_i[*] pilot_q[*]
  cell_ready cell_valid cell_symbol[*] cell_index[*] cell_i[*] cell_q[*]
}
set south_pins {
  scan_en scan_mode scan_in[*] scan_out[*]
  bist_start bist_done bist_fail
}

# Port names in bus order for each pattern
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread the names evenly over one span of an edge, each on a routing track
proc spread_pins {names layer edge low high pitch die_right} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2.0}]
  foreach name $names {
    set on_track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      west {place_pin -pin_name $name -layer $layer -location [list 0 $on_track] -pin_size {1.0 0.2} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer $layer -location [list $die_right $on_track] -pin_size {1.0 0.2} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer $layer -location [list $on_track 0] -pin_size {0.2 1.0} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

set die_right [expr {[$die xMax] / double($microns)}]
spread_pins [ports_in_order $block $west_pins] Metal3 west $channel_bottom $channel_top 0.42 $die_right
spread_pins [ports_in_order $block $east_pins] Metal3 east $channel_bottom $channel_top 0.42 $die_right

set west_zone_left [expr {[$core xMin] / double($microns)}]
set west_zone_right [expr {$west_zone_left + $::env(WEST_ZONE_UM) - $halo_x}]
spread_pins [ports_in_order $block $south_pins] Metal2 south $west_zone_left $west_zone_right 0.48 $die_right

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no edge"
  }
}
