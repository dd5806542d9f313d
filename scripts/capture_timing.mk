# Scan capture timing on the routed database with sign-off's parasitics, and its planted failure

CAPTURE_TIMING_ODB ?= $(ECO_RESULTS)/6_final.odb
CAPTURE_TIMING_SPEF ?= build/signoff/crozon_fep/parasitics
CAPTURE_TIMING_OUT ?= build/capture_timing
CAPTURE_TIMING_OPENROAD = openroad -no_init -no_splash -exit -threads 2

.PHONY: capture-timing capture-timing-bad

# One openroad session for each corner, so that only that corner's Liberty files are loaded
capture-timing:
	@mkdir -p $(CAPTURE_TIMING_OUT)
	@status=0; \
	for corner in slow fast; do \
	  spef=$(CAPTURE_TIMING_SPEF)/slow_1p08V_125C.spef; if [ $$corner = fast ]; then spef=$(CAPTURE_TIMING_SPEF)/fast_1p32V_m40C.spef; fi; \
	  start=$$(date +%s); \
	  CAPTURE_CORNER=$$corner CAPTURE_ODB=$(CAPTURE_TIMING_ODB) CAPTURE_SPEF=$$spef $(CAPTURE_TIMING_OPENROAD) \
	    scripts/capture_timing.tcl > $(CAPTURE_TIMING_OUT)/capture_$$corner.rpt 2>&1 || status=1; \
	  cat $(CAPTURE_TIMING_OUT)/capture_$$corner.rpt; \
	  echo "capture timing at the $$corner corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# The database with every gate's test pin on scan_mode must fail because scan_en reaches no gate.
# Sign-off extracts no parasitics for it, and none are needed for a fault in the netlist, so the
# session runs without them.
capture-timing-bad: capture-plant
	@mkdir -p $(CAPTURE_TIMING_OUT)
	! CAPTURE_CORNER=slow CAPTURE_ODB=$(CAPTURE_PLANT)/6_final.odb CAPTURE_SPEF= $(CAPTURE_TIMING_OPENROAD) \
		scripts/capture_timing.tcl > $(CAPTURE_TIMING_OUT)/plant_slow.rpt 2>&1
	grep '^FAIL \([0-9]*\) of \1 clock gates: SCE not reached by scan_en$$' $(CAPTURE_TIMING_OUT)/plant_slow.rpt
	grep -q '^FAIL .*: SCE not reached by scan_en (its fanin starts at scan_mode)$$' $(CAPTURE_TIMING_OUT)/plant_slow.rpt
	@echo "capture_timing.tcl rejected the database whose clock gates take SCE from scan_mode, as it must"

	# The test trees' fanout against a limit lowered to 4, under their largest load count
	! CAPTURE_FANOUT_LIMIT=4 CAPTURE_CORNER=slow CAPTURE_ODB=$(CAPTURE_TIMING_ODB) \
		CAPTURE_SPEF=$(CAPTURE_TIMING_SPEF)/slow_1p08V_125C.spef $(CAPTURE_TIMING_OPENROAD) \
		scripts/capture_timing.tcl > $(CAPTURE_TIMING_OUT)/fanout_slow.rpt 2>&1
	grep -q '^FAIL scan_en tree: .* has [5-8] loads, over the fanout limit of 4$$' $(CAPTURE_TIMING_OUT)/fanout_slow.rpt
	grep -q '^FAIL scan_en tree: .*VIOLATED' $(CAPTURE_TIMING_OUT)/fanout_slow.rpt
	@echo "capture_timing.tcl rejected the test trees with the fanout limit lowered to 4, as it must"
