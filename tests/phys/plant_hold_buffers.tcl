# Hold buffers planted in front of register data pins until they alone take 9% of the cell area.
# They are named like repair_timing's own, so hold_buffers.tcl must count them and fail.
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set master_area [expr {[$master getWidth] * double([$master getHeight]) / ($microns * $microns)}]

set cell_area 0.0
set last_index 0
set registers {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [$cell getWidth] * double([$cell getHeight]) / ($microns * $microns)}]
  if {[regexp {(?:^|/)hold([0-9]+)$} [$inst getName] -> index]} {
    set last_index [expr {max($last_index, $index)}]
  }
  if {[regexp {^sg13g2_s?df} [$cell getName]]} {
    lappend registers $inst
  }
}

# Up to three in a row in front of each register, as hold repair builds on a short path
set planted 0
foreach round {1 2 3} {
  foreach register $registers {
    if {$planted * $master_area >= 0.09 * ($cell_area + $planted * $master_area)} break
    set data [$register findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set name hold[expr {$last_index + $planted + 1}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    set upstream [$data getNet]
    $data disconnect
    $data connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    incr planted
  }
}
if {$planted * $master_area < 0.09 * ($cell_area + $planted * $master_area)} {
  error "plant_hold_buffers.tcl: $planted buffers in front of the registers stay under 9% of the cell area"
}
puts "plant_hold_buffers.tcl: $planted hold buffers planted, [format %.1f [expr {$planted * $master_area}]] um2"
write_db $::env(PLANT_OUT)
