# Strict antenna check of the final GDS, macros' metal and gates included, and its own test on
# four small layouts

ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_OUT ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TEST = build/antenna/test

.PHONY: antenna-strict antenna-strict-test

# Over half an hour on the block
antenna-strict: eco-gds
	scripts/antenna_strict.sh $(ANTENNA_GDS) crozon_fep $(ANTENNA_OUT)/final $(ANTENNA_THREADS)

# The 240 um line must fail at its ratio, the 205 um one pass with its gates listed as standing,
# and the short line and the long one with a diode pass with no gate marked
antenna-strict-test:
	@rm -rf $(ANTENNA_TEST) && mkdir -p $(ANTENNA_TEST)
	$(PYTHON) tests/antenna/make_layouts.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA_TEST)
	! scripts/antenna_strict.sh $(ANTENNA_TEST)/long.gds antenna_test $(ANTENNA_TEST)/long 2 > $(ANTENNA_TEST)/long.log
	grep -q '^over 248\.[0-9] Ant.b_Metal1 ' $(ANTENNA_TEST)/long.log
	grep -q '^FAIL strict antenna: 2 gates marked, 2 over 220,' $(ANTENNA_TEST)/long.log
	scripts/antenna_strict.sh $(ANTENNA_TEST)/standing.gds antenna_test $(ANTENNA_TEST)/standing 2 > $(ANTENNA_TEST)/standing.log
	grep -q '^standing 212\.[0-9] Ant.b_Metal1 ' $(ANTENNA_TEST)/standing.log
	grep -q '^PASS strict antenna: 2 gates marked, 0 over 220, 2 from 200 to 220,' $(ANTENNA_TEST)/standing.log
	for case in short diode; do \
	  scripts/antenna_strict.sh $(ANTENNA_TEST)/$$case.gds antenna_test $(ANTENNA_TEST)/$$case 2 > $(ANTENNA_TEST)/$$case.log && \
	  grep -q '^PASS strict antenna: 0 gates marked,' $(ANTENNA_TEST)/$$case.log || exit 1; \
	done
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_TEST)/long/antenna.lyrdb other_top > $(ANTENNA_TEST)/top.log
	grep -q "^FAIL strict antenna: report of top cell 'antenna_test', not 'other_top'" $(ANTENNA_TEST)/top.log
	head -c 2000 $(ANTENNA_TEST)/long/antenna.lyrdb > $(ANTENNA_TEST)/cut.lyrdb
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_TEST)/cut.lyrdb antenna_test > $(ANTENNA_TEST)/cut.log
	grep -q "^FAIL strict antenna: cannot read" $(ANTENNA_TEST)/cut.log
	@echo "the strict antenna check failed the long line, a report of another top and a cut-off report, and passed the rest, as it must"
