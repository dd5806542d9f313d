# Close-up of the patch's nets on the patched database, highlighted over the placed cells.
# Usage: PICTURE_ODB=6_final.odb PICTURE_PATCH=patch.tsv PICTURE_PNG=close.png openroad -gui -exit metal_picture.tcl

read_db $::env(PICTURE_ODB)

# Old and new net of every reconnection
set nets {}
set table [open $::env(PICTURE_PATCH)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] cell pin from to
  dict set nets $from 1
  dict set nets $to 1
}
close $table
dict for {net _} $nets {
  select -type Net -name $net -highlight 0
}

foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog} {
  gui::set_display_controls $control visible false
}

# The operand file's gates, where four of the joins lie
save_image -area {770 880 910 1030} -width 800 $::env(PICTURE_PNG)
