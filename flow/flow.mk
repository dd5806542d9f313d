# Physical flow on OpenROAD-flow-scripts, run from the project's root

FLOW_WORK = $(CURDIR)/build/flow
FLOW_STAMPS = build/flow/stamps
FLOW_RESULTS = build/flow/results/ihp-sg13g2/crozon_fep/base
FLOW_LOGS = build/flow/logs/ihp-sg13g2/crozon_fep/base
FLOW_REPORTS = build/flow/reports/ihp-sg13g2/crozon_fep/base

# Further ORFS settings go in FLOW_OPTIONS (FLOW_OPTIONS="CORE_WIDTH=3700") and count as stage inputs.
FLOW_OPTIONS ?=
DESIGN_JSON ?= design.json

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=8 OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) DESIGN_JSON=$(abspath $(DESIGN_JSON)) $(FLOW_OPTIONS)

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# Synthesis reads only the top, the sources and the include folders of design.json, so a change of
# its bench settings leaves the flow's stages alone
DESIGN_SOURCES = build/flow/design_sources.txt
$(shell mkdir -p build/flow && python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(d['top'], d['files'], d.get('inc'))" > $(DESIGN_SOURCES).$$$$ \
	&& (cmp -s $(DESIGN_SOURCES).$$$$ $(DESIGN_SOURCES) || mv $(DESIGN_SOURCES).$$$$ $(DESIGN_SOURCES)); rm -f $(DESIGN_SOURCES).$$$$)

SYNTH_INPUTS = $(DESIGN_SOURCES) $(RTL_FILES) constraints/crozon_fep.sdc flow/config.mk flow/synth_registers.tcl
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc constraints/crozon_fep.sdc flow/config.mk flow/tracks.tcl \
	flow/route_layers.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/layer_rc.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/after_global_place.tcl \
	flow/west_zone.tcl flow/scan_stitch.tcl flow/layer_rc.tcl

# A stage runs again only when the content of its inputs, or the options, changed since its
# last good run. Arguments: stage, inputs, ORFS targets, result and, from the clock tree on, the
# ORFS command with the later stages' settings.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (echo "$(FLOW_OPTIONS) $(DESIGN_JSON)"; sha256sum $(2)) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && $(if $(5),$(5),$(ORFS)) $(3) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

ORFS_BACKEND = $(subst flow/config.mk,flow/backend.mk,$(ORFS))

BACKEND_SETTINGS = flow/config.mk flow/backend.mk flow/layer_rc.tcl
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(BACKEND_SETTINGS) constraints/crozon_fep.sdc \
	flow/cts_pre.tcl flow/cts_post.tcl flow/clock_arrivals.tcl flow/clock_fanout.tcl flow/clock_balance.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(BACKEND_SETTINGS) flow/route_layers.tcl flow/after_global_route.tcl \
	flow/macro_diodes.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(BACKEND_SETTINGS)
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(BACKEND_SETTINGS) flow/final_corners.tcl \
	scripts/handoff_spef.tcl

.PHONY: synth floorplan place global-place flow-ci place-report place-picture check-floorplan check-floorplan-bad check-final-floorplan final-picture \
	cts grt route final gds eco eco-gds

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

global-place: floorplan
	$(call flow_stage,global-place,$(PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb)

place: global-place
	$(call flow_stage,place,$(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_INPUTS) flow/after_resize.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb)

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),do-4_1_cts do-4_cts,$(FLOW_RESULTS)/4_cts.odb,$(ORFS_BACKEND))

# Global route starts by placing the SRAMs' antenna diodes (flow/macro_diodes.tcl)
grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS_BACKEND) \
		PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/macro_diodes.tcl)

route: grt
	$(call flow_stage,route,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb,$(ORFS_BACKEND))

final: route
	$(call flow_stage,final,$(FINAL_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(FLOW_RESULTS)/6_final.odb,$(ORFS_BACKEND))

gds: final
	$(call flow_stage,gds,$(FLOW_RESULTS)/6_final.odb $(BACKEND_SETTINGS),do-gds,$(FLOW_RESULTS)/6_final.gds,$(ORFS_BACKEND))

# The last fixes, as an incremental round on the routed database in the flow variant 'eco',
# whose final report and GDS are the ones signed off
ECO_RESULTS = build/flow/results/ihp-sg13g2/crozon_fep/eco
ORFS_ECO = $(ORFS_BACKEND) FLOW_VARIANT=eco

eco: gds
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call flow_stage,eco,$(FLOW_RESULTS)/6_final.odb $(BACKEND_SETTINGS) constraints/crozon_fep.sdc flow/eco.tcl scripts/handoff_spef.tcl,run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_IN=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb \
		ECO_OUT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb,$(ECO_RESULTS)/6_1_fill.odb,$(ORFS_ECO))

eco-gds: eco
	$(call flow_stage,eco-gds,$(ECO_RESULTS)/6_1_fill.odb $(BACKEND_SETTINGS) flow/final_corners.tcl scripts/handoff_spef.tcl,do-6_report do-gds,$(ECO_RESULTS)/6_final.gds,$(ORFS_ECO))

# The CI flow ends at global placement and fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
flow-ci: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report

FLOW_EMPTY :=
FLOW_SPACE := $(FLOW_EMPTY) $(FLOW_EMPTY)
FLOW_COMMA := ,
PICTURE_LEFS = $(subst $(FLOW_SPACE),$(FLOW_COMMA),$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_tech.lef \
	sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,2048x64 1024x32 256x48,sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)))

place-picture: place
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=build/flow/placed.def \
		openroad -exit -no_init flow/picture.tcl
	klayout -zz -rd layout=build/flow/placed.def -rd lefs=$(PICTURE_LEFS) -rd png=build/flow/placed.png -r flow/picture.py

# The whole block, and the rows in front of u_deint.u_dint_lo's pins around A_BIST_ADDR[9] (x 3,219 um)
# with their antenna diodes
final-picture: eco-gds
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		-rd png=build/flow/final.png -r flow/picture_gds.py
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		-rd png=build/flow/final_diodes.png -rd box=3190,1320,3250,1385 -r flow/picture_gds.py

check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

check-final-floorplan: eco-gds
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# The damaged copy and the bad settings must fail, and for the reasons that were planted.
check-floorplan-bad: place
	DAMAGE_IN=$(FLOW_RESULTS)/3_place.odb DAMAGE_OUT=build/flow/damaged.odb \
		openroad -exit -no_init tests/floorplan/damage.tcl
	! CHECK_ODB=build/flow/damaged.odb CHECK_CONFIG=tests/floorplan/bad_config.mk \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > build/flow/check_floorplan_bad.log 2>&1
	grep "^FAIL" build/flow/check_floorplan_bad.log
	grep -q "FAIL macro orientation: u_symbuf.u_sbuf1_hi.u_macro" build/flow/check_floorplan_bad.log
	grep -q "FAIL routing layers" build/flow/check_floorplan_bad.log
	grep -q "FAIL scan chains: the flow's SCAN_CHAINS_CLK" build/flow/check_floorplan_bad.log
