# Final netlist of the block, without and with supply pins. Both leave out the cells with no
# signal pin (fill). The netlist without supplies also leaves out the antenna diodes, like the
# flow's own; the one with supplies keeps them, since they are devices in the layout.
# Usage: HANDOFF_ODB=6_final.odb HANDOFF_NETLIST=crozon_fep.v HANDOFF_PG_NETLIST=crozon_fep_pg.v
#        openroad -exit -no_init scripts/handoff_netlist.tcl

read_db $::env(HANDOFF_ODB)

set fill {}
set diodes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend fill [$master getName]
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}

write_verilog -remove_cells [concat $fill $diodes] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_PG_NETLIST)
