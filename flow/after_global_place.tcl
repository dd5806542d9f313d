# After global placement: scan chains, then supplies for the cells that the placer's repair added
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
global_connect
