# Crozon-FEP: model, cases, benches, flow and sign-off from a clean checkout

SIGNOFF = signoff run signoff/crozon_fep.toml
PYTHON ?= python3

.PHONY: all cases test-model bench mutants entries entries-bad early ci clean

all: place

include flow/flow.mk

cases:
	$(PYTHON) -m model.gen_cases

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j 8 --out build/signoff/mutants

# The same testbench on builds with 8 and 32 operand entries
entries:
	scripts/run_entries.sh 8 32

# An 8-entry build held to a limit below its figure must fail
entries-bad:
	! BUSY_LIMIT=10000 scripts/run_entries.sh 8
	@echo "run_entries rejected the 8-entry build at a 10,000-cycle limit, as it must"

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: test-model mutants entries entries-bad flow-ci place early check-floorplan check-floorplan-bad

clean:
	rm -rf build/*
