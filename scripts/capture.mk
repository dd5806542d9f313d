# Scan capture through the clock gates of a final netlist

CAPTURE_NETLIST ?= $(METAL_RESULTS)/6_final.v
CAPTURE_BASE_NETLIST ?= $(BASE_RESULTS)/6_final.v
CAPTURE_OUT ?= build/sims/capture

.PHONY: capture-test capture-test-bad

capture-test:
	scripts/capture_test.sh $(CAPTURE_NETLIST) $(CAPTURE_OUT)/metal

# Release 1.2's gates take their test pin from scan_mode and stay open in capture. Every unit must fail
# because registers behind a closed gate were clocked, and never because a free register missed its edge.
capture-test-bad:
	@mkdir -p $(CAPTURE_OUT)
	! scripts/capture_test.sh $(CAPTURE_BASE_NETLIST) $(CAPTURE_OUT)/base > $(CAPTURE_OUT)/base.log 2>&1
	cat $(CAPTURE_OUT)/base.log
	grep -q '^capture test: \([0-9][0-9]*\) of \1 units fail: FAIL$$' $(CAPTURE_OUT)/base.log
	test "$$(grep -c '^unit [^ ]*: .*: FAIL$$' $(CAPTURE_OUT)/base.log)" -gt 0
	test "$$(grep -c '^unit [^ ]*: [0-9]* of [0-9]* gates closed in [0-9]* captures, gated registers clocked [1-9]' \
		$(CAPTURE_OUT)/base.log)" = "$$(grep -c '^unit ' $(CAPTURE_OUT)/base.log)"
	! grep -q 'free registers missed D' $(CAPTURE_OUT)/base.log
