# Hold buffer area and clock arrivals on a database of the flow, with their planted failures

PHYS_ODB ?= build/flow/results/ihp-sg13g2/crozon_fep/base/6_final.odb
PHYS_LOGS ?= build/flow/logs/ihp-sg13g2/crozon_fep/base
PHYS_OUT ?= build/phys
PHYS_SPEF_slow ?= $(wildcard $(basename $(PHYS_ODB)).spef)
PHYS_SPEF_fast ?= $(PHYS_SPEF_slow)
PHYS_OPENROAD = openroad -no_init -exit -threads 2
PHYS_STEM = $(notdir $(basename $(PHYS_ODB)))

.PHONY: hold-buffers hold-buffers-bad clock-report clock-report-bad

hold-buffers:
	@mkdir -p $(PHYS_OUT)
	HOLD_ODB=$(PHYS_ODB) HOLD_LOG_DIR=$(PHYS_LOGS) $(PHYS_OPENROAD) scripts/hold_buffers.tcl \
		> $(PHYS_OUT)/$(PHYS_STEM)_hold_buffers.rpt 2>&1; status=$$?; cat $(PHYS_OUT)/$(PHYS_STEM)_hold_buffers.rpt; exit $$status

# Planted hold buffers over the limit, then the real ones under another name: both must fail,
# the first on the area and the second because nothing is identified after a hold repair. The
# copies keep the stage in their names, so that hold_buffers.tcl reads the same logs.
hold-buffers-bad:
	@mkdir -p $(PHYS_OUT)
	PLANT_IN=$(PHYS_ODB) PLANT_OUT=$(PHYS_OUT)/$(PHYS_STEM)_hold_planted.odb $(PHYS_OPENROAD) tests/phys/plant_hold_buffers.tcl
	! HOLD_ODB=$(PHYS_OUT)/$(PHYS_STEM)_hold_planted.odb HOLD_LOG_DIR=$(PHYS_LOGS) $(PHYS_OPENROAD) scripts/hold_buffers.tcl \
		> $(PHYS_OUT)/$(PHYS_STEM)_hold_planted.rpt 2>&1
	grep "^FAIL hold buffers: [0-9]" $(PHYS_OUT)/$(PHYS_STEM)_hold_planted.rpt
	RENAME_IN=$(PHYS_ODB) RENAME_OUT=$(PHYS_OUT)/$(PHYS_STEM)_hold_renamed.odb $(PHYS_OPENROAD) tests/phys/rename_hold_buffers.tcl
	! HOLD_ODB=$(PHYS_OUT)/$(PHYS_STEM)_hold_renamed.odb HOLD_LOG_DIR=$(PHYS_LOGS) $(PHYS_OPENROAD) scripts/hold_buffers.tcl \
		> $(PHYS_OUT)/$(PHYS_STEM)_hold_renamed.rpt 2>&1
	grep "^FAIL hold buffers: none identified" $(PHYS_OUT)/$(PHYS_STEM)_hold_renamed.rpt
	@echo "hold_buffers.tcl rejected the planted and the renamed hold buffers, as it must"

# One openroad session for each corner, so that only that corner's Liberty files are loaded
clock-report:
	@mkdir -p $(PHYS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  spef=$(PHYS_SPEF_slow); if [ $$corner = fast ]; then spef=$(PHYS_SPEF_fast); fi; \
	  CLOCK_ODB=$(PHYS_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef $(PHYS_OPENROAD) scripts/clock_report.tcl \
	    > $(PHYS_OUT)/$(PHYS_STEM)_clock_$$corner.rpt 2>&1 || status=1; \
	  cat $(PHYS_OUT)/$(PHYS_STEM)_clock_$$corner.rpt; \
	done; \
	exit $$status

# The macro branch moved onto a register leaf net. The copy has no routing and no SPEF, so its
# parasitics are estimated from placement.
clock-report-bad:
	@mkdir -p $(PHYS_OUT)
	DAMAGE_IN=$(PHYS_ODB) DAMAGE_OUT=$(PHYS_OUT)/$(PHYS_STEM)_clock_damaged.odb $(PHYS_OPENROAD) tests/phys/macro_clock_on_registers.tcl
	! CLOCK_ODB=$(PHYS_OUT)/$(PHYS_STEM)_clock_damaged.odb CLOCK_CORNER=slow $(PHYS_OPENROAD) scripts/clock_report.tcl \
		> $(PHYS_OUT)/$(PHYS_STEM)_clock_damaged_slow.rpt 2>&1
	grep "^FAIL lead of the clk register mean" $(PHYS_OUT)/$(PHYS_STEM)_clock_damaged_slow.rpt
	! CLOCK_ODB=$(PHYS_OUT)/$(PHYS_STEM)_clock_damaged.odb CLOCK_CORNER=fast $(PHYS_OPENROAD) scripts/clock_report.tcl \
		> $(PHYS_OUT)/$(PHYS_STEM)_clock_damaged_fast.rpt 2>&1
	grep "^FAIL lead of the clk register mean" $(PHYS_OUT)/$(PHYS_STEM)_clock_damaged_fast.rpt
	@echo "clock_report.tcl rejected the macro branch on the register tree at both corners, as it must"
