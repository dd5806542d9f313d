# After global placement: the hclk domain into the west zone, scan chains, then supplies for the
# cells that the placer's repair added. The resize step that follows repairs slew and capacitance
# with the margins of config.mk, on the moved cells too.
source $::env(FLOW_SCRIPTS)/west_zone.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
global_connect
