# Hand-off views for chip integration, from the database that sign-off judges

HANDOFF_DB_DIR ?= $(ECO_RESULTS)
HANDOFF_OUT ?= build/handoff
HANDOFF_ODB = $(HANDOFF_DB_DIR)/6_final.odb
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 4
HANDOFF_SRAM_GDS = $(foreach sram,2048x64 1024x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(sram)_c2_bm_bist.gds)
HANDOFF_SCRIPTS = flow/config.mk

# The signed-off database is built first; a copy elsewhere is taken as it is
HANDOFF_DATABASE = $(if $(filter $(ECO_RESULTS),$(HANDOFF_DB_DIR)),eco-gds)

# The database's files come from the flow's ECO round
$(HANDOFF_ODB) $(HANDOFF_DB_DIR)/6_final.gds: | $(HANDOFF_DATABASE) ;

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/crozon_fep,.gds .lef _slow.lib _fast.lib .pins .v _pg.v _slow.spef _fast.spef \
	_integration.sdc)
HANDOFF_COMMITTED = crozon_fep.lef crozon_fep_slow.lib crozon_fep_fast.lib crozon_fep.pins

.PHONY: handoff handoff-views handoff-bad

handoff: $(HANDOFF_VIEWS) handoff-parent

# Sign-off compares the committed views with these
signoff: handoff

# GDS with the SRAM layouts, checked against the kit's
$(HANDOFF_OUT)/crozon_fep.gds: $(HANDOFF_DB_DIR)/6_final.gds scripts/handoff_gds_check.py | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@.part
	klayout -b -r scripts/handoff_gds_check.py -rd gds=$@.part -rd srams="$(HANDOFF_SRAM_GDS)"
	mv $@.part $@

# Abstract, checked against the GDS
$(HANDOFF_OUT)/crozon_fep.lef: $(HANDOFF_ODB) $(HANDOFF_DB_DIR)/6_final.gds scripts/handoff_lef.tcl scripts/handoff_lef_check.py \
		$(HANDOFF_SCRIPTS) | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.part $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl
	klayout -b -r scripts/handoff_lef_check.py -rd gds=$(HANDOFF_DB_DIR)/6_final.gds -rd lef=$@.part
	mv $@.part $@

# Parasitics: the kit's typical extraction with capacitance 12% up at the slow corner and 12%
# down at the fast one, the scaling that sign-off applies
HANDOFF_C_SCALE_slow = 1.12
HANDOFF_C_SCALE_fast = 0.88

$(HANDOFF_OUT)/crozon_fep_%.spef: $(HANDOFF_ODB) scripts/handoff_spef.tcl | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		HANDOFF_C_SCALE=$(HANDOFF_C_SCALE_$*) HANDOFF_SPEF=$@.part $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl
	mv $@.part $@

# Liberty models in mode func, one session for each corner
$(HANDOFF_OUT)/crozon_fep_%.lib: $(HANDOFF_OUT)/crozon_fep_%.spef $(HANDOFF_ODB) scripts/handoff_timing_model.tcl \
		constraints/crozon_fep.sdc $(HANDOFF_SCRIPTS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_LIB=$@.part \
		HANDOFF_LATENCY=$(HANDOFF_OUT)/crozon_fep_$*.latency $(HANDOFF_OPENROAD) scripts/handoff_timing_model.tcl
	mv $@.part $@

$(HANDOFF_OUT)/crozon_fep.v $(HANDOFF_OUT)/crozon_fep_pg.v &: $(HANDOFF_ODB) scripts/handoff_netlist.tcl | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_OUT)/crozon_fep.v HANDOFF_PG_NETLIST=$(HANDOFF_OUT)/crozon_fep_pg.v \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl

# Pin file, and the same pins as flow/pins.tcl places them again on the database: they must agree
$(HANDOFF_OUT)/crozon_fep.pins: $(HANDOFF_ODB) scripts/handoff_pins.tcl flow/pins.tcl $(HANDOFF_SCRIPTS) | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PINS=$@.part $(HANDOFF_OPENROAD) scripts/handoff_pins.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PINS=$(HANDOFF_OUT)/crozon_fep.pins.replayed HANDOFF_PINS_REPLAY=1 \
		$(HANDOFF_OPENROAD) scripts/handoff_pins.tcl
	grep -v '^#' $(HANDOFF_OUT)/crozon_fep.pins.replayed > $(HANDOFF_OUT)/crozon_fep.pins.replayed.body
	grep -v '^#' $@.part | diff - $(HANDOFF_OUT)/crozon_fep.pins.replayed.body
	mv $@.part $@

$(HANDOFF_OUT)/crozon_fep_integration.sdc: $(HANDOFF_ODB) scripts/handoff_sdc.tcl constraints/crozon_fep.sdc \
		$(HANDOFF_SCRIPTS) | $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_OUT)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$@.part $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl
	mv $@.part $@

# The committed views and the pin table of the integration notes, from the views just built
handoff-views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_COMMITTED)) views/
	python3 scripts/handoff_pin_table.py views/crozon_fep.pins doc/integration_pins.rst

# Planted failures: two pins swapped in the pin file, the Metal2 obstruction between the south
# pins taken out of the abstract, and an SRAM cell of the GDS missing a part. Each check must fail, for its reason.
HANDOFF_BAD = $(HANDOFF_OUT)/bad

handoff-bad: $(HANDOFF_OUT)/crozon_fep.pins $(HANDOFF_OUT)/crozon_fep.lef $(HANDOFF_OUT)/crozon_fep.gds
	@mkdir -p $(HANDOFF_BAD)
	sed -e 's/^clk /swapped /' -e 's/^hclk /clk /' -e 's/^swapped /hclk /' $(HANDOFF_OUT)/crozon_fep.pins \
		> $(HANDOFF_BAD)/crozon_fep.pins
	! grep -v '^#' $(HANDOFF_BAD)/crozon_fep.pins | diff - $(HANDOFF_OUT)/crozon_fep.pins.replayed.body > $(HANDOFF_BAD)/pins.log
	grep -q '^< hclk  *west  *98 ' $(HANDOFF_BAD)/pins.log
	awk '/^  OBS/ {obs = 1} obs && /LAYER/ {layer = $$2} !(layer == "Metal2" && / 0\.000 [0-9.]+ 1\.000 ;/)' \
		$(HANDOFF_OUT)/crozon_fep.lef > $(HANDOFF_BAD)/crozon_fep.lef
	! klayout -b -r scripts/handoff_lef_check.py -rd gds=$(HANDOFF_DB_DIR)/6_final.gds -rd lef=$(HANDOFF_BAD)/crozon_fep.lef \
		> $(HANDOFF_BAD)/lef.log
	grep -q '^FAIL Metal2:' $(HANDOFF_BAD)/lef.log
	klayout -b -r scripts/handoff_plant_gds.py -rd gds=$(HANDOFF_OUT)/crozon_fep.gds \
		-rd cell=RM_IHPSG13_1P_256x48_c2_bm_bist -rd out=$(HANDOFF_BAD)/crozon_fep.gds
	! klayout -b -r scripts/handoff_gds_check.py -rd gds=$(HANDOFF_BAD)/crozon_fep.gds -rd srams="$(HANDOFF_SRAM_GDS)" \
		> $(HANDOFF_BAD)/gds.log
	grep -q '^FAIL RM_IHPSG13_1P_256x48_c2_bm_bist:' $(HANDOFF_BAD)/gds.log
	@echo "the pin comparison, the abstract check and the SRAM check rejected their planted faults, as they must"

# The integration SDC in a small parent with each corner's model, in both modes, with the model and as a
# black box. Timing must be met with ideal parent clocks at no latency, which OpenSTA sets level with
# the block's registers, and with propagated clocks that reach each parent register at its clock's
# mean arrival in the block (a parent balanced to the block). With ideal clocks 2.9 ns late the
# figures are only reported. A parent clock faster than the block's must be refused.
HANDOFF_PARENT = $(HANDOFF_OUT)/parent
HANDOFF_PARENT_RUN = PARENT_NETLIST=$(HANDOFF_PARENT)/crozon_parent.v PARENT_SDC=$(HANDOFF_OUT)/crozon_fep_integration.sdc \
	sta -no_init -no_splash -exit scripts/handoff_parent.tcl
HANDOFF_PARENT_CASES = slow,func,0,0,1 slow,func,0,2.9,0 slow,func,1,0,1 slow,shift,0,0,1 slow,shift,1,0,1 \
	slow,func,0,balanced,1 slow,shift,0,balanced,1 fast,func,0,0,1 fast,shift,0,0,1 fast,func,0,balanced,1 \
	fast,shift,0,balanced,1

.PHONY: handoff-parent

handoff-parent: $(HANDOFF_OUT)/crozon_fep_slow.lib $(HANDOFF_OUT)/crozon_fep_fast.lib $(HANDOFF_OUT)/crozon_fep_integration.sdc \
		scripts/handoff_parent.py scripts/handoff_parent.tcl
	@mkdir -p $(HANDOFF_PARENT)
	python3 scripts/handoff_parent.py $(HANDOFF_OUT)/crozon_fep_slow.lib $(HANDOFF_PARENT)/crozon_parent.v
	@for case in $(HANDOFF_PARENT_CASES); do \
		set -- $$(echo $$case | tr , ' '); corner=$$1; mode=$$2; box=$$3; latency=$$4; met=$$5; \
		period=$$([ $$mode = func ] && echo 11.111 || echo 40); \
		log=$(HANDOFF_PARENT)/$$corner-$$mode-$$box-$$latency.log; \
		PARENT_CORNER=$$corner PARENT_MODEL=$(HANDOFF_OUT)/crozon_fep_$$corner.lib \
			PARENT_LATENCY_FILE=$(HANDOFF_OUT)/crozon_fep_$$corner.latency PARENT_MODE=$$mode PARENT_BLACK_BOX=$$box \
			PARENT_LATENCY=$$latency PARENT_CLK_PERIOD=$$period PARENT_REQUIRE_MET=$$met $(HANDOFF_PARENT_RUN) \
			> $$log 2>&1 || { cat $$log; exit 1; }; \
		if grep -q 'unconstrained endpoints\|^Error\|^Warning' $$log; then grep 'unconstrained\|Error\|Warning' $$log; exit 1; fi; \
		grep '^parent ' $$log || { echo "no result in $$log"; exit 1; }; \
	done
	! PARENT_CORNER=slow PARENT_MODEL=$(HANDOFF_OUT)/crozon_fep_slow.lib PARENT_MODE=func PARENT_BLACK_BOX=0 PARENT_LATENCY=0 \
		PARENT_CLK_PERIOD=10 PARENT_REQUIRE_MET=1 $(HANDOFF_PARENT_RUN) > $(HANDOFF_PARENT)/fast-clock.log 2>&1
	grep -q 'faster than the block' $(HANDOFF_PARENT)/fast-clock.log
	@echo "the integration SDC read in every case, and refused a parent clock of 10 ns, as it must"
