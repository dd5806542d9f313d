# The hclk domain (AHB slave and its reset synchronizer) moves into the west zone beside its
# pins, so that its clock tree stays there too. A fence region made the placer diverge (GPL-0307),
# so the domain's cells are moved after global placement instead, keeping their order, and the
# detailed placer legalizes them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set first_macro [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first_macro [expr {min($first_macro, [[$inst getBBox] xMin])}]
  }
}
set zone_left [expr {[$core xMin] + 10 * $microns}]
set zone_right [expr {$first_macro - 80 * $microns}]

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_ahb.* $name] || [string match u_rst_sync_hclk.* $name]} {
    lappend members $inst
  }
}
if {[llength $members] < 90} {
  error "west_zone.tcl: only [llength $members] cells of the hclk domain found"
}

set xs {}
foreach inst $members {
  lappend xs [lindex [$inst getLocation] 0]
}
set low [tcl::mathfunc::min {*}$xs]
set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low)}]
foreach inst $members {
  lassign [$inst getLocation] x y
  set moved [expr {$zone_left + round(double($x - $low) / $span * ($zone_right - $zone_left))}]
  $inst setLocation $moved $y
}
puts "west_zone.tcl: [llength $members] hclk-domain cells moved from x [expr {$low / double($microns)}] .. [expr {($low + $span) / double($microns)}] um into the west zone"
