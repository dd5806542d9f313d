# Crozon-FEP: model, cases, benches, flow and sign-off from a clean checkout

SIGNOFF = signoff run signoff/crozon_fep.toml
PYTHON ?= python3

.PHONY: all cases test-model bench mutants mutant-proofs entries entries-bad early ci ci-sims signoff own-checks clean

all: place

include flow/flow.mk
include scripts/sims.mk
include scripts/phys.mk
include scripts/handoff.mk
include scripts/capture.mk
include scripts/capture_timing.mk
include scripts/cases.mk
include scripts/antenna.mk

cases:
	$(PYTHON) -m model.gen_cases

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

MUTANT_JOBS ?= 8

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

# Proofs that mutants 96, 109 and 101 of the sequencer and 13, 15, 90, 7 and 18 behind the clock gates
# change no output, then the same proofs on changed designs, each of which must fail at the check that
# its change breaks
mutant-proofs:
	tests/mutants/fft_seq_equiv.sh build/mutants/proofs
	tests/mutants/gate_mutant_equiv.sh build/mutants/gate-proofs
	! tests/mutants/fft_seq_equiv.sh --bad build/mutants/proofs-bad > build/mutants/proofs-bad.log 2>&1
	grep -q '^FAIL record_free_needed' build/mutants/proofs-bad.log
	grep -q '^FAIL set_fetch_equal' build/mutants/proofs-bad.log
	! tests/mutants/gate_mutant_equiv.sh --bad build/mutants/gate-proofs-bad > build/mutants/gate-proofs-bad.log 2>&1
	grep -q '^FAIL twiddle_hold_equal (mutant 13): prove FAIL .*failed tw_equal' build/mutants/gate-proofs-bad.log
	grep -q '^FAIL entry_write_equal (mutant 15): prove FAIL .*failed g_entry\[10\]\.entry_equal' build/mutants/gate-proofs-bad.log
	grep -q '^FAIL entry_write_equal (mutant 90): prove FAIL .*failed g_entry\[4\]\.entry_equal' build/mutants/gate-proofs-bad.log
	grep -q '^FAIL gate_written (mutants 15, 90): prove FAIL .*failed gate_written' build/mutants/gate-proofs-bad.log
	grep -q '^FAIL read_register_equal (mutant 7): prove FAIL .*failed rdata_equal' build/mutants/gate-proofs-bad.log
	grep -q '^FAIL read_register_equal (mutant 18): prove FAIL .*failed rdata_equal' build/mutants/gate-proofs-bad.log
	@echo "every proof failed on its changed design, as it must"

# The same testbench on builds with 8 and 32 operand entries
entries:
	scripts/run_entries.sh 8 32

# An 8-entry build held to a limit below its figure must fail
entries-bad:
	! BUSY_LIMIT=10000 scripts/run_entries.sh 8
	@echo "run_entries rejected the 8-entry build at a 10,000-cycle limit, as it must"

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Scan shift and reset simulations with their planted failures, on the placed netlist, side by side
ci-sims: place
	$(MAKE) -j 4 -O SIM_NETLIST=$(FLOW_RESULTS)/3_place.odb SIM_OUT=build/sims/place scan-shift scan-shift-bad reset-sim reset-sim-bad

# CI runs its parts side by side, each one a serial make of one target (the flow's stages must
# run in order) with its log in build/ci. The flow keeps its 8 threads and the sign-off run gets 6,
# which with the benches' builds keeps the machine's 15 cores about full. Each part's log is
# printed when it ends, then the table of times; ci fails when any part fails.
CI_PARTS = test-model mutants mutant-proofs entries entries-bad bench-cases bench-cases-8 global-place flow-ci place early check-floorplan \
	check-floorplan-bad ci-sims antenna-strict-test
CI_LOGS = build/ci

.PHONY: $(addprefix ci-part-,$(CI_PARTS))

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/start
	@$(MAKE) --no-print-directory -k -j 8 -O $(addprefix ci-part-,$(CI_PARTS)); status=$$?; \
	echo "part                 start s  wall s  exit"; cat $(CI_LOGS)/times; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s, exit $$status"; exit $$status

# Order between the parts
ci-part-entries-bad ci-part-bench-cases-8: ci-part-entries
ci-part-flow-ci ci-part-place: ci-part-global-place
ci-part-early ci-part-check-floorplan ci-part-check-floorplan-bad ci-part-ci-sims: ci-part-place

ci-part-mutants: CI_SETTINGS = MUTANT_JOBS=6

# -j1 keeps the flow's own make serial under the jobserver of ci
$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(CI_SETTINGS) $* > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	printf '%-20s %8d %7d %5d\n' $* $$((start - $$(cat $(CI_LOGS)/start))) $$((end - start)) $$status >> $(CI_LOGS)/times; \
	echo "==== $*: exit $$status after $$((end - start)) s, log $(CI_LOGS)/$*.log"; \
	cat $(CI_LOGS)/$*.log; \
	exit $$status

# From a clean checkout to GDS, then the whole sign-off and the project's own checks side by side
# (sign-off on 8 threads, the own checks on up to 4). Both always run; the target fails if either
# does. The own checks' log is build/signoff/own_checks.log.
signoff: eco-gds
	@mkdir -p build/signoff
	($(MAKE) -k own-checks > build/signoff/own_checks.log 2>&1; echo $$? > build/signoff/own_checks.status) & \
	$(SIGNOFF) -j 8 --record --out build/signoff/crozon_fep; echo $$? > build/signoff/crozon_fep.status; wait
	@tail -n 40 build/signoff/own_checks.log
	@echo "signoff exit $$(cat build/signoff/crozon_fep.status), own checks exit $$(cat build/signoff/own_checks.status)"
	test "$$(cat build/signoff/crozon_fep.status)" = 0 -a "$$(cat build/signoff/own_checks.status)" = 0

# The project's own checks on the signed-off database: floorplan and scan targets, scan shift,
# reset, scan capture and its timing, hold-buffer area and clock arrivals, each followed by its
# planted failure, and the strict antenna check of the GDS (its planted failures are
# antenna-strict-test's, in CI)
SIGNED_OFF = $(ECO_RESULTS)

own-checks: check-final-floorplan antenna-strict-test
	$(MAKE) -k ANTENNA_GDS=$(SIGNED_OFF)/6_final.gds antenna-strict
	$(MAKE) -k SIM_NETLIST=$(SIGNED_OFF)/6_final.v SIM_OUT=build/sims/final scan-shift scan-shift-bad reset-sim reset-sim-bad
	$(MAKE) -k CAPTURE_NETLIST=$(SIGNED_OFF)/6_final.v capture-test capture-test-bad
	$(MAKE) -k capture-timing capture-timing-bad
	$(MAKE) -k PHYS_ODB=$(SIGNED_OFF)/6_final.odb hold-buffers hold-buffers-bad clock-report clock-report-bad

clean:
	rm -rf build/*
