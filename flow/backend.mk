# Crozon-FEP, clock tree to GDS: the settings of config.mk and those of the later stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree built for power and latency: leaves of at most 8 sinks (the kit's fanout limit) on
# sg13g2_buf_2, and sg13g2_buf_8 every 300 um and at every root, with no dummy loads. With
# sg13g2_buf_16 at the roots and branch points (749 of them) the tree's power at the clock tree
# stage was 16.0 mW with every clock toggling, and 12.9 mW with buf_8, at the same 2.85 ns mean.
# The tree hooks and timing repair follow in cts_post.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 300 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
	-sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export PROJECT_SDC = $(SDC_FILE)
export MACRO_LEAD_NS = 1.40
export MACRO_LEAD_MAX_FAST_NS = 0.85

# Routing and antennas
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/after_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The final report judges the routed design again on an extraction for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl

# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
