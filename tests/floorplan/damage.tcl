# A bad floorplan for check_floorplan: sbuf1_hi turned to R0, so its pins face the south edge
# instead of the channel. Usage:
#   DAMAGE_IN=placed.odb DAMAGE_OUT=damaged.odb openroad -exit -no_init tests/floorplan/damage.tcl
read_db $::env(DAMAGE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {/ . \\ {}} [$inst getName]] eq "u_symbuf.u_sbuf1_hi.u_macro"} {
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(DAMAGE_OUT)
