# Gate-level scan shift and reset simulations

SIM_NETLIST ?= build/flow/results/ihp-sg13g2/crozon_fep/base/6_final.v
SIM_OUT = build/sims
PYTHON ?= python3

# A database is written out as a netlist first, with every buffer kept
SIM_VERILOG = $(if $(filter %.odb,$(SIM_NETLIST)),$(SIM_OUT)/netlist.v,$(SIM_NETLIST))

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

$(SIM_OUT)/netlist.v: $(filter %.odb,$(SIM_NETLIST))
	@mkdir -p $(SIM_OUT)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/scan_shift_netlist.tcl > $(SIM_OUT)/netlist.log 2>&1

scan-shift: $(SIM_VERILOG)
	scripts/scan_shift.sh $(SIM_VERILOG) $(SIM_OUT)/scan_shift

# A chain with one broken link must fail, and it must be the only chain that fails.
scan-shift-bad: $(SIM_VERILOG)
	@mkdir -p $(SIM_OUT)/scan_shift_bad
	$(PYTHON) tests/scan/break_link.py $(SIM_VERILOG) 3 $(SIM_OUT)/scan_shift_bad/netlist.v
	! scripts/scan_shift.sh $(SIM_OUT)/scan_shift_bad/netlist.v $(SIM_OUT)/scan_shift_bad > $(SIM_OUT)/scan_shift_bad.log 2>&1
	cat $(SIM_OUT)/scan_shift_bad.log
	grep -q '^chain 3 .*FAIL$$' $(SIM_OUT)/scan_shift_bad.log
	test "$$(grep -c '^chain .*FAIL$$' $(SIM_OUT)/scan_shift_bad.log)" = 1
	test "$$(grep -c '^chain .*PASS$$' $(SIM_OUT)/scan_shift_bad.log)" = 7

reset-sim: $(SIM_VERILOG)
	scripts/reset_sim.sh $(SIM_VERILOG) $(SIM_OUT)/reset_sim

# bist_done holds its value while BIST is idle, so without its reset it stays unknown.
reset-sim-bad: $(SIM_VERILOG)
	@mkdir -p $(SIM_OUT)/reset_sim_bad
	$(PYTHON) tests/reset/drop_reset.py $(SIM_VERILOG) bist_done $(SIM_OUT)/reset_sim_bad/netlist.v
	! scripts/reset_sim.sh $(SIM_OUT)/reset_sim_bad/netlist.v $(SIM_OUT)/reset_sim_bad > $(SIM_OUT)/reset_sim_bad.log 2>&1
	cat $(SIM_OUT)/reset_sim_bad.log
	grep -q '^reset sim: unknown control output: bist_done: FAIL$$' $(SIM_OUT)/reset_sim_bad.log
