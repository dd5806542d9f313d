# Scan capture through the clock gates of a final netlist

CAPTURE_NETLIST ?= $(ECO_RESULTS)/6_final.v
CAPTURE_OUT ?= build/sims/capture
CAPTURE_PLANT = build/capture_plant

.PHONY: capture-test capture-test-bad capture-plant

capture-test:
	scripts/capture_test.sh $(CAPTURE_NETLIST) $(CAPTURE_OUT)/final

# The signed-off database with every clock gate's test pin moved onto scan_mode, for both capture checks
capture-plant: eco-gds
	@mkdir -p $(CAPTURE_PLANT)
	PLANT_ODB=$(ECO_RESULTS)/6_final.odb PLANT_OUT=$(CAPTURE_PLANT)/6_final.odb PLANT_NETLIST=$(CAPTURE_PLANT)/6_final.v \
		openroad -exit -no_init -no_splash -threads 2 scripts/capture_plant.tcl > $(CAPTURE_PLANT)/plant.log 2>&1; \
		status=$$?; cat $(CAPTURE_PLANT)/plant.log; exit $$status

# Gates whose test pin is scan_mode stay open in capture. Every unit must fail because registers behind a
# closed gate were clocked, and never because a free register missed its edge.
capture-test-bad: capture-plant
	@mkdir -p $(CAPTURE_OUT)
	! scripts/capture_test.sh $(CAPTURE_PLANT)/6_final.v $(CAPTURE_OUT)/plant > $(CAPTURE_OUT)/plant.log 2>&1
	cat $(CAPTURE_OUT)/plant.log
	grep -q '^capture test: \([0-9][0-9]*\) of \1 units fail: FAIL$$' $(CAPTURE_OUT)/plant.log
	test "$$(grep -c '^unit [^ ]*: .*: FAIL$$' $(CAPTURE_OUT)/plant.log)" -gt 0
	test "$$(grep -c '^unit [^ ]*: [0-9]* of [0-9]* gates closed in [0-9]* captures, gated registers clocked [1-9]' \
		$(CAPTURE_OUT)/plant.log)" = "$$(grep -c '^unit ' $(CAPTURE_OUT)/plant.log)"
	! grep -q 'free registers missed D' $(CAPTURE_OUT)/plant.log
