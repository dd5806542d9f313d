# Macro rows along the data flow. The north row faces its pins south (R0) and the south row
# faces them north (MX), both flush with their core edge, so every macro opens onto the central
# channel. Columns start at the west zone's edge and stand two halos apart.

set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# North and south macro of each column, west to east, with the master each must have
set columns {
  {u_symbuf.u_sbuf0_lo.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist u_symbuf.u_sbuf1_lo.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist}
  {u_symbuf.u_sbuf0_hi.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist u_symbuf.u_sbuf1_hi.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist}
  {u_twiddle.u_table.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist u_pilot.u_cpilot.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist}
  {u_deint.u_dint_lo.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist u_deint.u_dint_hi.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist}
}

# The netlist may separate hierarchy levels with '.' or '/', and may escape them.
proc find_macro {block path master} {
  foreach inst [$block getInsts] {
    set name [string map {/ . \\ {}} [$inst getName]]
    if {$name eq $path} {
      if {[[$inst getMaster] getName] ne $master} {
        error "macros.tcl: $path is [[$inst getMaster] getName], not $master"
      }
      return $inst
    }
  }
  error "macros.tcl: no instance $path"
}

proc snap {value pitch} {
  expr {floor($value / $pitch) * $pitch}
}

set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]
set site_width 0.48

set x [expr {$core_left + $::env(WEST_ZONE_UM)}]
foreach column $columns {
  lassign $column north_path north_master south_path south_master
  set north [find_macro $block $north_path $north_master]
  set south [find_macro $block $south_path $south_master]
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]

  set north_height [expr {[[$north getMaster] getHeight] / double($microns)}]
  place_macro -macro_name [$north getName] -location [list $x [expr {$core_top - $north_height}]] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list $x $core_bottom] -orientation MX -exact

  set width [expr {max([[$north getMaster] getWidth], [[$south getMaster] getWidth]) / double($microns)}]
  set x [expr {$x + $width + 2 * $halo_x}]
}

set core_right [expr {[$core xMax] / double($microns)}]
if {$x - 2 * $halo_x > $core_right} {
  error "macros.tcl: the macro columns end at [expr {$x - 2 * $halo_x}] um, beyond the core at $core_right um"
}
