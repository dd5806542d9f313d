# Cases beyond the sign-off bench list, each replayed strictly by an existing test at one sample every 6 clk cycles

BENCH_CASES_BUILD ?= build/bench-cases
BENCH_CASES_PACE = +pace_period=6 +pace_step=1
BENCH_CASES = "frames +case=framecut $(BENCH_CASES_PACE)" \
	"timing +case=wideguard $(BENCH_CASES_PACE)" \
	"timing +case=narrowguard $(BENCH_CASES_PACE)"

.PHONY: bench-cases

bench-cases:
	scripts/run_bench.sh $(BENCH_CASES_BUILD) 16 $(BENCH_CASES)
