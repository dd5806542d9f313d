# Release 1.3: the clock gates' test pin on scan_en, as a metal-only patch on release 1.2's database.
# rtl/, design.json, the constraints and the flow's stage scripts stay release 1.2's (base_sources.sha256),
# so that the stages up to the ECO round rebuild its signed database, whose final netlist and DEF are
# in base_layout.sha256. The RTL change is scan_en_test_pin.patch, applied to a copy in build/eco.

ECO_BUILD = build/eco
ECO_DESIGN = $(ECO_BUILD)/design.json
METAL_RESULTS = build/flow/results/ihp-sg13g2/crozon_fep/metal
METAL_SYNTH = build/flow/results/ihp-sg13g2/crozon_fep/metal_synth
BASE_RESULTS = $(ECO_RESULTS)

.PHONY: eco-rtl eco-tests synth-metal patch-logic patch-logic-synth patch-logic-bad patch-logic-check patch-plan metal metal-gds metal-report metal-picture \
	base-sources-check base-check base-check-bad

# The new RTL: a copy of rtl/ with the patch, and a design file that names it. Files are replaced only
# when their content changes, so that runs side by side can share them.
eco-rtl:
	@mkdir -p $(ECO_BUILD) && stage=$$(mktemp -d $(ECO_BUILD)/stage.XXXXXX) && \
	cp -r rtl $$stage/ && \
	patch -s -p1 -d $$stage < eco/scan_en_test_pin.patch && \
	python3 -c "import json; d = json.load(open('design.json')); \
		d['files'] = ['$(ECO_BUILD)/' + f for f in d['files']]; \
		print(json.dumps(d, indent=2))" > $$stage/design.json && \
	for file in $$stage/rtl/*.sv $$stage/design.json; do \
		target=$(ECO_BUILD)/$${file#$$stage/}; mkdir -p $$(dirname $$target); \
		cmp -s $$file $$target || { cp $$file $$target.$$$$ && mv $$target.$$$$ $$target; }; done; \
	status=$$?; rm -rf $$stage; exit $$status

# The mutant proofs for the new RTL: a copy of tests/mutants with mutant_proofs.patch, replaced as above
ECO_TESTS = $(ECO_BUILD)/tests/mutants

eco-tests:
	@mkdir -p $(ECO_BUILD) && stage=$$(mktemp -d $(ECO_BUILD)/stage.XXXXXX) && \
	mkdir -p $$stage/tests && cp -r tests/mutants $$stage/tests/ && \
	patch -s -p1 -d $$stage < eco/mutant_proofs.patch && \
	for file in $$stage/tests/mutants/*; do \
		target=$(ECO_BUILD)/$${file#$$stage/}; mkdir -p $$(dirname $$target); \
		cmp -s $$file $$target || { cp $$file $$target.$$$$ && mv $$target.$$$$ $$target; }; done; \
	status=$$?; rm -rf $$stage; exit $$status

# Synthesis of the new RTL, sign-off's files.synth
ORFS_METAL_SYNTH = $(subst DESIGN_JSON=$(abspath $(DESIGN_JSON)),DESIGN_JSON=$(abspath $(ECO_DESIGN)),$(ORFS)) FLOW_VARIANT=metal_synth
METAL_SYNTH_INPUTS = $(ECO_DESIGN) $(addprefix $(ECO_BUILD)/,$(RTL_FILES)) constraints/crozon_fep.sdc flow/config.mk \
	flow/synth_registers.tcl

synth-metal: eco-rtl
	$(call flow_stage,synth-metal,$(METAL_SYNTH_INPUTS),do-yosys-canonicalize do-yosys,$(METAL_SYNTH)/1_2_yosys.v,$(ORFS_METAL_SYNTH))

# Which pins move to which net: the new synthesis against the base's, then against the base's final netlist
patch-logic-synth: synth synth-metal
	python3 eco/patch_logic.py $(FLOW_RESULTS)/1_2_yosys.v $(METAL_SYNTH)/1_2_yosys.v

patch-logic: synth synth-metal eco-gds
	@mkdir -p $(ECO_BUILD)
	python3 eco/patch_logic.py $(FLOW_RESULTS)/1_2_yosys.v $(METAL_SYNTH)/1_2_yosys.v --final $(BASE_RESULTS)/6_final.v \
		--out $(ECO_BUILD)/logic.tsv

patch-logic-check: patch-logic-synth patch-logic-bad

# A new netlist with one more change, a cell's data pin on another net, must be refused
patch-logic-bad: synth synth-metal
	@mkdir -p $(ECO_BUILD)/bad
	awk '!done && /\.A\(_[0-9]+_\)/ { sub(/\.A\(_[0-9]+_\)/, ".A(scan_mode)"); done = 1 } { print }' \
		$(METAL_SYNTH)/1_2_yosys.v > $(ECO_BUILD)/bad/1_2_yosys.v
	! python3 eco/patch_logic.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_BUILD)/bad/1_2_yosys.v > $(ECO_BUILD)/bad/patch_logic.log 2>&1
	cat $(ECO_BUILD)/bad/patch_logic.log
	grep -q '^patch_logic: FAIL .*/A leaves _[0-9]*_, which is not a port' $(ECO_BUILD)/bad/patch_logic.log
	@echo "patch_logic refused a netlist with one more change, as it must"

# The base must be release 1.2's database, byte for byte in its final netlist and DEF
base-sources-check:
	sha256sum --check --strict --quiet eco/base_sources.sha256
	@echo "the flow's inputs are release 1.2's"

base-check: base-sources-check eco-gds
	sha256sum --check --strict eco/base_layout.sha256

base-check-bad: eco-gds
	@mkdir -p $(ECO_BUILD)/bad/base
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ / { sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( 0 "); done = 1 } { print }' \
		$(BASE_RESULTS)/6_final.def > $(ECO_BUILD)/bad/base/6_final.def
	sed 's|$(BASE_RESULTS)/6_final.def|$(ECO_BUILD)/bad/base/6_final.def|' eco/base_layout.sha256 > $(ECO_BUILD)/bad/base_layout.sha256
	! sha256sum --check --strict $(ECO_BUILD)/bad/base_layout.sha256 > $(ECO_BUILD)/bad/base_check.log 2>&1
	grep -q 'bad/base/6_final.def: FAILED' $(ECO_BUILD)/bad/base_check.log
	@echo "base-check refused a DEF with one cell moved, as it must"

# The physical patch on the base's database, then its final report and GDS
patch-plan: patch-logic
	PLAN_ODB=$(BASE_RESULTS)/6_final.odb PLAN_LOGIC=$(ECO_BUILD)/logic.tsv PLAN_OUT=$(ECO_BUILD)/patch.tsv \
		openroad -exit -no_init -no_splash eco/metal_eco_plan.tcl > $(ECO_BUILD)/patch_plan.log 2>&1; \
		status=$$?; cat $(ECO_BUILD)/patch_plan.log; exit $$status

ORFS_METAL = $(ORFS_BACKEND) FLOW_VARIANT=metal

metal: patch-plan base-check
	@mkdir -p $(METAL_RESULTS)
	cp $(BASE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(call flow_stage,metal,$(BASE_RESULTS)/6_final.odb $(ECO_BUILD)/patch.tsv $(BACKEND_SETTINGS) eco/metal_eco.tcl,run \
		RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal METAL_IN=$(CURDIR)/$(BASE_RESULTS)/6_final.odb \
		METAL_PATCH=$(CURDIR)/$(ECO_BUILD)/patch.tsv METAL_OUT=$(CURDIR)/$(METAL_RESULTS)/6_1_fill.odb,$(METAL_RESULTS)/6_1_fill.odb,$(ORFS_METAL))

metal-gds: metal
	$(call flow_stage,metal-gds,$(METAL_RESULTS)/6_1_fill.odb $(BACKEND_SETTINGS) flow/final_corners.tcl scripts/handoff_spef.tcl,do-6_report do-gds,$(METAL_RESULTS)/6_final.gds,$(ORFS_METAL))

# Nets whose wiring differs from the base's, by name, and the touched nets' load, slew and capacitance
metal-report: metal-gds
	python3 eco/rerouted_nets.py $(BASE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def $(ECO_BUILD)/patch.tsv \
		> $(ECO_BUILD)/rerouted.txt; status=$$?; cat $(ECO_BUILD)/rerouted.txt; exit $$status

# The patched block from its GDS, and the patch's nets in the operand file's corner
metal-picture: metal-gds patch-plan
	klayout -zz -rd gds=$(METAL_RESULTS)/6_final.gds -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		-rd png=$(ECO_BUILD)/metal.png -r flow/picture_gds.py
	PICTURE_ODB=$(METAL_RESULTS)/6_final.odb PICTURE_PATCH=$(ECO_BUILD)/patch.tsv PICTURE_PNG=$(ECO_BUILD)/metal_close.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit eco/metal_picture.tcl
