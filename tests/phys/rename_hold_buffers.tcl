# Hold buffers under another name: hold_buffers.tcl then finds none on a design that the logs
# say was repaired, and must fail rather than report a clean design
read_db $::env(RENAME_IN)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(?:^|/)hold([0-9]+)$} [$inst getName] -> index]} {
    $inst rename delay_buffer$index
    incr renamed
  }
}
if {!$renamed} {
  error "rename_hold_buffers.tcl: the database has no hold buffers to rename"
}
puts "rename_hold_buffers.tcl: $renamed hold buffers renamed"
write_db $::env(RENAME_OUT)
