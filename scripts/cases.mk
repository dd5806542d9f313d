# Cases beyond the sign-off bench list, each replayed strictly by an existing test

BENCH_CASES_BUILD ?= build/bench-cases
BENCH_CASES_PACE = +pace_period=6 +pace_step=1
BENCH_CASES = "frames +case=framecut $(BENCH_CASES_PACE)" \
	"timing +case=wideguard $(BENCH_CASES_PACE)" \
	"timing +case=narrowguard $(BENCH_CASES_PACE)" \
	$(BENCH_CASES_HELD)

# The 2K busy time at 16 entries that the heldmove paces rest on, then heldmove at the two paces that put a half's
# release between the unmoved and the moved point of a window moved later
BENCH_CASES_HELD = "workload" \
	"timing +case=heldmove +pace_period=20544 +pace_step=5000" \
	"timing +case=heldmove +pace_period=20545 +pace_step=5000"

# On the 8-entry build of make entries: the 8K busy time that the latemove paces rest on, then latemove at the
# two paces that put a half's release between the points of a window moved earlier
BENCH_CASES_8_BUILD ?= build/entries/e8
BENCH_CASES_8 = "size8k" \
	"stalls +case=latemove +pace_period=13363 +pace_step=1820" \
	"stalls +case=latemove +pace_period=14273 +pace_step=1944"

.PHONY: bench-cases bench-cases-8

bench-cases:
	scripts/run_bench.sh $(BENCH_CASES_BUILD) 16 $(BENCH_CASES)

bench-cases-8:
	scripts/run_bench.sh $(BENCH_CASES_8_BUILD) 8 $(BENCH_CASES_8)
