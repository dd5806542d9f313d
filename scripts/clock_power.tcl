# Clock tree size and power of a database with its tree, at the typical corner in func.
# Clock nets toggle every cycle, so the clock group needs no workload; the other groups use
# default activity here and are not a power figure. Usage: CLOCK_POWER_ODB=4_cts.odb openroad -exit -no_init scripts/clock_power.tcl

# The standard cells' Liberty that the flow and sign-off read (flow/config.mk)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {2048x64 1024x32 256x48} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_POWER_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints crozon_fep.sdc]
estimate_parasitics -placement

# Tree cells by kind and master: the builder's buffers, delay buffers and dummy loads, the
# balancing and lead delay cells, the macro branch, the register root and the gates
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {buffer clkbuf* builder_delay delaybuf* dummy clkload* balance_delay *_balance* lead_delay clkm_delay*
      lead_delay clkr_delay* macro_branch clkm_* register_root clkr_* feed *_feed gate *u_cg_*} {
    if {[string match $pattern $name]} {
      dict incr counts "$kind [[$inst getMaster] getName]"
      break
    }
  }
}
dict for {key count} $counts {
  puts "clock_power.tcl: tree $key $count"
}

report_power
