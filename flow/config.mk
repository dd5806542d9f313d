# Crozon-FEP on OpenROAD-flow-scripts, IHP SG13G2, flat

export DESIGN_NAME = crozon_fep
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# Kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The standard cells' Liberty is the flow platform's copy of the kit's (revision 0.1.3), the one that
# sign-off reads. The kit's own revision 0.1.4 is about 2% slower: on latency-3's routed database and
# parasitics it gave the worst setup path +0.436 ns where sign-off gave +0.662 ns, and the platform's
# copy gives +0.662 ns. The SRAMs' timing is the same in both (the platform has no 1024x32 view).
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

export SLOW_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# Synthesis and every later stage see the slow corner first; hold is also judged at the fast one.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Sources
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_FIELD = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))")
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(call DESIGN_FIELD,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call DESIGN_FIELD,inc))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/crozon_fep.sdc
export FLOW_SDC = $(SDC_FILE)

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11111
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl

# Outline: the core is CORE_WIDTH by half of it, on the site and row grid (0.48 by 3.78 um),
# inside a margin for the pins
export CORE_WIDTH ?= 3987
CORE_OUTLINE := $(shell python3 -c "w = $(CORE_WIDTH) // 0.48 * 0.48; h = $(CORE_WIDTH) / 2 // 3.78 * 3.78; \
	print(f'{w:.2f} {h:.2f} {w + 24:.2f} {h + 30.24:.2f} {w + 12:.2f} {h + 15.12:.2f}')")
export DIE_AREA := 0 0 $(word 3,$(CORE_OUTLINE)) $(word 4,$(CORE_OUTLINE))
export CORE_AREA := 12 15.12 $(word 5,$(CORE_OUTLINE)) $(word 6,$(CORE_OUTLINE))

# Wire parasitics, scaled at the slow and fast corners as sign-off scales its extraction
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export WEST_ZONE_UM = 400
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/after_resize.tcl
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_HCLK = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair margins. Every repair_design keeps 20% of the slew and capacitance limits in hand: the
# resize step right after the hclk domain moves, and the repair at global route ahead of antenna
# repair. Extraction at the slow corner read a third above the global-route estimate on the
# reset tree that the move stretched. With 50 ps of hold margin the routed design kept only 8 ps
# at the fast corner, on hclk shift paths whose delay chains cover the 0.6 ns uncertainty, so
# hold got 0.1 ns. Routing then took up to 0.16 ns of that back (latency-3: -0.064 ns of hold
# before the ECO round, whose 106 hold buffers were most of its size), so the flow's stages
# repair hold to 0.15 ns and the ECO round to the release target's 0.1 ns (ECO_HOLD_MARGIN).
# Setup: the global-route estimate read 0.31 ns below sign-off in release 1.1, 0.2 ns of it
# from the kit's slower Liberty revision (above); with sign-off's Liberty the stages repair to
# 0.5 ns, the same paths as 0.3 ns did before, towards the release target of 0.6 ns.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 0
