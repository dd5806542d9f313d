# Full scan: every flip-flop becomes its scan twin here, before the power grid is built
# (scan_replace fails on IHP once the grid exists). Chains are stitched after global placement;
# until then each scan input is tied to scan_en, which is low in functional mode.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Plain flop: twin with Q only, twin with both outputs
set scan_twins {
  sg13g2_dfrbpq_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}
  sg13g2_dfrbpq_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
  sg13g2_dfrbp_1 {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}
  sg13g2_dfrbp_2 {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
}

set replaced 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  lassign [dict get $scan_twins $master_name] q_only both

  # Keep every connection by pin name; Q_N decides between the two twins.
  set connections {}
  foreach pin [$flop getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set connections [[$pin getMTerm] getName] $net
    }
  }
  set scan_master [expr {[dict exists $connections Q_N] ? $both : $q_only}]

  set name [$flop getName]
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_enable
  incr replaced
}

puts "Scan replace: $replaced flip-flops now scan flops"

# The constraints named the replaced flops by object, so they are read again for the new ones.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
