# DEF of the placed block for its picture (flow/picture.py draws it).
# Usage: PICTURE_ODB=... PICTURE_DEF=... openroad -exit -no_init flow/picture.tcl
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
