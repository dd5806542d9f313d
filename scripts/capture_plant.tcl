# Planted fault for the capture checks: every clock gate's test pin on scan_mode

read_db $::env(PLANT_ODB)
set block [ord::get_db_block]

set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
  puts "FAIL no net scan_mode in $::env(PLANT_ODB)"
  exit 1
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $scan_mode
  incr moved
}
if {$moved == 0} {
  puts "FAIL no clock gate in $::env(PLANT_ODB)"
  exit 1
}
puts "$moved clock gates have SCE on scan_mode"

write_db $::env(PLANT_OUT)
write_verilog $::env(PLANT_NETLIST)
