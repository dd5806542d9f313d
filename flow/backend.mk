# Crozon-FEP, clock tree to GDS: the settings of config.mk and those of the later stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree: leaves of at most 8 sinks (the kit's fanout limit), repair after our own hooks
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export PROJECT_SDC = $(SDC_FILE)
export MACRO_LEAD_NS = 1.40

# Routing and antennas
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/after_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The final report judges the routed design again on an extraction for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl

# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
