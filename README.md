# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Signed-off layout of release 1.3](runs/metal-1.png)

## Releases

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | f0a1504 | first release | `make signoff` at c795365 (run eco-3, SIGNOFF PASS and every own check), and at f0a1504, which adds only that run's record, `make signoff` again and `signoff run --release` (both PASS) |
| 1.1 | 0e85748 | clock gates on every register group of low load duty (RTL of 85b735a), a clock tree built for power and levelled after the gates, the flow's own fixes for `rst_n` removal, hold margin and correlation; power on the 2K workload 16.87 mW against 40.96 mW | `make signoff` at 166a178 (run power-3, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/power-3.rst`), again after building every stage from an empty `build/` (run power-3-clean, the same netlist, layout and views, SIGNOFF PASS and every own check), and `signoff run --release` at 0e85748, which adds only the run's record, documents and a report script (SIGNOFF PASS) |
| 1.3 | 5ae77b4 | every clock gate's test pin on `scan_en` instead of `scan_mode` (design review R37), as a metal-only ECO on release 1.2's database: 13 pins of placed cells reconnected and 18 nets routed again, no cell added, removed, resized or moved | `make signoff` at 574947f (run metal-1, release 1.2's database rebuilt from an empty `build/` and shown equal to it, the patch applied, SIGNOFF PASS in `func` and `shift` at every corner with `frozen` passing, every own check passing, `runs/metal-1.rst`), and `signoff run --release` at 5ae77b4, which adds only the run's record, `runs/signoff.csv`, documents and a picture script (SIGNOFF PASS) |
| 1.2 | 6240672 | the clock tree rebuilt for latency as well as power (no `buf_16` delay chains, clock nets on Metal4 and Metal5, branches balanced from the leaves with small delay cells, clock slew repair), the flow on sign-off's Liberty with its own hold margin above the ECO round's; mean `clk` arrival 2.813 ns against 4.589 ns, 14.32 mW against 16.87 mW, `cell_ready` +1.005 ns | `make signoff` at d886a60 (run latency-4, every flow stage built from an empty `build/` at 7e62e91 with equal inputs, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/latency-4.rst`), and `signoff run --release` at 6240672, which adds only the run's record, `runs/signoff.csv` and documents (SIGNOFF PASS) |

Release 1.3 is **signed off**. It is release 1.2's signed database with a metal-only patch that moves the test pin
of all 67 clock gates from `scan_mode` to `scan_en`, so that a gate is open while the chains shift and follows its
enable in capture (plan, Metal-only ECO). `rtl/`, the constraints and the flow's stage scripts stay release 1.2's,
so release 1.2's database was rebuilt from them: `make eco-gds` in a checkout of 748b054, whose 53 stage inputs
equal 574947f's (`eco/base_sources.sha256`), built every stage from an empty `build/`, and `make signoff` at
574947f kept those stages on their content hash, found the final netlist and DEF equal byte for byte to release
1.2's (`make base-check`), derived the patch from the new RTL's synthesis against
release 1.2's (`eco/patch_logic.py`, `eco/metal_eco_plan.tcl`), applied it by reconnection and incremental
routing (`eco/metal_eco.tcl`), and gave SIGNOFF PASS in `func` and `shift` at the slow, typical and fast corners
with `frozen` passing: no cell added, removed, resized or moved (run metal-1, `runs/metal-1.rst`). Every own check
passed with its planted failure, among them a gate-level capture test and the capture timing, both of which fail on
release 1.2's database, as `equiv` and `rtl` against the new RTL do. The release commit, 5ae77b4, adds only
metal-1's record (`runs/signoff.csv`, written by its `--record`), its run record, documents and a picture script;
at it `signoff run signoff/crozon_fep.toml --release` gave SIGNOFF PASS (32 checks passed, `lock`, `frozen` and
`record` among them, in 38 minutes). Like the earlier releases, the release run leaves out the kit's extra DRC
rules for a block of over 10,000 cells, which `make signoff` ran and passed.

Release 1.1 is **signed off**. `make signoff` in a clean checkout of 166a178 gave
SIGNOFF PASS in modes `func` and `shift` at the slow, typical and fast corners (30 checks passed, `rebuilt` and
`goals` among them, DRC with the kit's extra rules clean, `signoff/pending` empty), and every one of the project's
own checks passed (run power-3). Its flow stages, synthesis to the ECO round, came from run power-2's build of
3440950, whose inputs equal 166a178's in content, and were kept on their content hash; 166a178 adds only the
hand-off views of that database, run records and documents. In a second checkout, run power-3-clean built every stage from
an empty `build/` (`make handoff` at f2d862b, whose stage inputs equal 166a178's) and then ran `make signoff` at
166a178: the same final netlist, DEF and views byte for byte, and sign-off and every own check passed again. The release commit, 0e85748, adds only power-3's record
(`runs/signoff.csv`, written by its `--record`), its run record, documents and a report script; at it
`signoff run signoff/crozon_fep.toml --release` gave SIGNOFF PASS (31 checks passed, `record` among them). Like
release 1.0's, the release run leaves out the kit's extra DRC rules for a block of over 10,000 cells, which
`make signoff` ran and passed in both runs. Power on the released workload is
16.87 mW against release 1.0's 40.96 mW, under the goal of 28.0 mW. The function, ports, outline, clocks and every
other target are those of release 1.0, and the RTL differs from it only in clock gates and their enables (plan,
Power). The `cell_ready` path has +0.326 ns against release 1.0's +0.708 ns, which the plan asked not to happen;
the cause is in the open items.

Release 1.2 is **signed off**. `make signoff` at d886a60 gave SIGNOFF PASS in modes `func` and `shift` at the
slow, typical and fast corners (30 checks passed, `rebuilt`, `clocks` and `goals` among them, DRC with the kit's
extra rules clean, `signoff/pending` empty), and every one of the project's own checks passed (run latency-4,
`runs/latency-4.rst`). Every flow stage of that database was built from an empty `build/` at 7e62e91 in the same
checkout; d886a60 adds only the hand-off views of that database, the emptied pending list and documents, so
`make signoff` kept every stage on its content hash. Release 1.2 keeps release 1.1's function, RTL, ports, pin
file, outline, clocks and locked limits and rebuilds the clock tree for latency as well as power (plan, Clock
trees). The mean `clk` arrival at the registers is 2.813 ns at the slow corner (1.1: 4.589 ns), power on the
workload 14.32 mW (1.1: 16.87 mW), worst setup +0.711 ns and `cell_ready` +1.005 ns (1.1: +0.326 ns). Every
target of the release is met but one: the ECO round added 40 cells against 30 (below, and in the open items). The
flow now times the standard cells with the Liberty that sign-off reads (plan, Timing plan), and its final figures
equal sign-off's. The release commit, 6240672, adds only latency-4's record (`runs/signoff.csv`, written by its
`--record`), its run record and documents; at it `signoff run signoff/crozon_fep.toml --release` gave SIGNOFF PASS
(31 checks passed, `record` among them, in 49 minutes). Like releases 1.0 and 1.1, the release run leaves out the kit's
extra DRC rules for a block of over 10,000 cells, which `make signoff` ran and passed.

Release 1.0 is signed off by run eco-3 (`runs/eco-3.rst`) at c795365, and f0a1504 adds only that run's record. The
release run there left out the kit's extra DRC rules for a block of over 10,000 cells, which `make signoff` runs and
passes. The repository carries no tag; releases are named by commit.

**RTL freeze.** The RTL was frozen at commit 419cd75 and changed until release 1.0 only for faults found in review,
each with its reason in the commit and a row in `doc/design_review.rst`: the 2K odd-symbol deinterleaver wiring
(047f341), a core reset in the middle of a BIST march (7b50b94), and the P2 and frame-closing symbols with their
reserved carriers (82b0581). Release 1.0's RTL is that of 82b0581. Release 1.1 adds the clock gates and their
enables and nothing else (85b735a), and release 1.2 changes no RTL. Release 1.3's RTL is release 1.2's with
`eco/scan_en_test_pin.patch` (c179a50), which threads `scan_en` to every gate's test pin and changes nothing else;
`make eco-rtl` applies it to a copy in `build/eco/rtl`, so that `rtl/` still builds release 1.2's base. The outline was fixed at freeze: the core is 3,986.88 x 1,992.06 um and the die
4,010.88 x 2,022.30 um (8.11 mm2), 2:1, sized for 53% utilization with the macros counted.

## Targets and results

### Release 1.3

Every figure is from run metal-1 (`make signoff` at 574947f, `runs/metal-1.rst`): sign-off's items, or where named
the patch's own scripts, `scripts/capture_test.sh`, `scripts/capture_timing.tcl` or an OpenSTA session of our own on
sign-off's database. The figures against release 1.2 compare with run latency-4.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at every corner, `frozen` passing, every own check | SIGNOFF PASS (31 checks), own checks pass | metal-1, 574947f |
| Base | release 1.2's database rebuilt from committed files | final netlist and DEF equal to release 1.2's (SHA-256) | metal-1, `make base-check` |
| Cells added, removed, resized, moved | none | 0, 0, 0 and 0 (sign-off `frozen`) | metal-1 |
| Nets routed again | as few as the change needs, each named | 18 of the patch; 155 others whose wiring the router moved (59 of them clock nets, 171.9 um of length change in all, at most 10.9 um), listed by `make metal-report`; `frozen` counts 215 | metal-1 |
| `equiv` and `rtl` against the new RTL | pass; release 1.2's unpatched database fails both | pass; unpatched: 5,156 of 7,166 and 5,141 of 7,151 registers' next states differ | metal-1; the unpatched run with `-D variant=eco` at 3e29ba4, whose sign-off configuration equals 574947f's |
| Fanout, capacitance and slew on the test trees | the Liberty's limits (fanout 8) | at most 8 loads on any `scan_en` net (6 on a joined one), no violation with both ports free | metal-1, capture timing |
| Antennas | met by routing alone | 0 violations after the first detailed route; no diode added | metal-1, metal stage log and sign-off `antenna` |
| Capture test | every unit with gates; fails on release 1.2 | 12 of 12 units and all 67 gates closed in capture; release 1.2's netlist fails in 12 of 12 units | metal-1, `scripts/capture_test.sh` |
| Capture timing | every gate at both corners | met; `scan_en` must fall 7.81 ns before a capture edge and stay low 1.34 ns after it (slow corner) | metal-1, `scripts/capture_timing.tcl` |
| Worst setup, `func`, slow | +0.711 ns within 0.01 | +0.713 ns, the same path | metal-1 |
| Hold, both modes, every corner | +0.107 ns within 0.01 | +0.107 ns | metal-1 |
| `cell_ready` setup, slow | +1.005 ns within 0.01 | +1.006 ns (own OpenSTA session on sign-off's database) | metal-1 |
| Power on the 2K workload | 14.32 mW within 0.05 | 14.32 mW (14.318) | metal-1 |
| Mean `clk` arrival, slow | 2.813 ns within 0.01 | 2.812 ns | metal-1 |
| Port skew, slow | 0.112 ns within 0.01 | 0.111 ns (typical 0.070, fast 0.059) | metal-1 |
| `busy_cycles_2k` | 8,507 at 16 entries, 13,152 at 8, 7,751 at 32 | 8,507, 13,152 and 7,751 | metal-1 (bench); `make entries` at cc2ff6d |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 16 of 20; survivors proved by `make mutant-proofs` (`runs/runs.rst`) | metal-1; cc2ff6d |
| `rebuilt` | the views equal | 4 of 4 (views committed at f758e46) | metal-1 |

### Release 1.2

Every figure is from run latency-4 (`make signoff` at d886a60, every flow stage built from an empty `build/` at
7e62e91, `runs/latency-4.rst`): sign-off's items, or where named `scripts/clock_report.tcl`,
`scripts/hold_buffers.tcl`, an OpenSTA session of our own on sign-off's database, or the flow's logs. The earlier
runs latency-1 (flow 88c0d98, tree and ECO round of 3abf435), latency-2 (753b1c5) and latency-3 (ef8a221) were
partial sign-offs; their figures are in their records.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Mean `clk` arrival at the registers, slow | at most 3.2 ns | 2.813 ns (sign-off); 2.855 ns late (clock report) | latency-4, d886a60 |
| Free and gated branches' means, slow / fast | within 0.25 ns | 0.191 / 0.123 ns (clock report) | latency-4 |
| Macro lead, slow / fast | at least 1.25; 0.40 to 0.90 ns | 1.398 / 0.600 ns (clock report) | latency-4 |
| Port skew, slow / typical / fast | under 0.5 ns | 0.112 / 0.071 / 0.059 ns | latency-4 |
| Clock slew, typical | at most 150 ps (sign-off's `clocks`) | 129 ps (latency-1 to latency-3: 166, 161, 160 ps) | latency-4 |
| `buf_16` delay buffer chains | none; every delay cell counted with its power | none; 100 delay cells, 0.23 mW (56 `buf_2`, 44 delay gates) | latency-4, sign-off's power per instance |
| Power on the 2K workload | at most 15.0 mW | 14.32 mW (1.1: 16.87) | latency-4 |
| Worst setup, `func`, slow | at least +0.60 ns | +0.711 ns | latency-4 |
| `cell_ready` setup, slow | at least +0.708 ns | +1.005 ns (own OpenSTA session on sign-off's database) | latency-4 |
| Hold, both modes, every corner | at least +0.10 ns | +0.107 ns | latency-4 |
| Hold buffers | at most 2.0% of cell area | 1.941% (1,383 cells) | latency-4, `scripts/hold_buffers.tcl` |
| ECO round, cells added or resized | at most 30 | **40** (23 repair and 17 hold buffers) and 10 antenna diodes; not met | latency-4, flow log |
| ECO round, nets routed again | at most 200 | 118 | latency-4, flow log |
| Flow's final setup and hold against sign-off's | within 0.05 ns | +0.711 / +0.107 ns, equal to sign-off's | latency-4, flow's final report |
| Balanced parent (`make handoff`), slow and fast models | setup and hold met in `func` and `shift` | met (hold +0.29 ns slow, +0.12 ns fast) | latency-4 |
| `rebuilt` | the views equal | 4 of 4 | latency-4 |
| Sign-off | SIGNOFF PASS, every own check | SIGNOFF PASS (30 checks), own checks pass | latency-4, d886a60 |

The ECO round's size is the one target missed. Latency-1's round added 323 cells, and three later runs each tried
a different change against it: the clock wire estimate taken from the extraction (latency-2, 193 cells), the clock
slew repair (latency-3, 145), and the flow's hold margin above the ECO round's with sign-off's Liberty (latency-4,
40). What is left is in the open items.

### Release 1.1

Every figure is from run power-3 (`make signoff` at 166a178, `runs/power-3.rst`) unless the row names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Power on the 2K workload | at most 28.0 mW (goal `power_mw`) | 16.87 mW (release 1.0: 40.96): clock network 6.62, sequential 5.00, combinational 3.28, SRAMs 1.97 mW | power-3, 166a178 |
| Core clock | 90 MHz at the slow corner, `func` | setup WNS +0.326 ns at 11.111 ns (`cell_ready` to the cell output registers; release 1.0 +0.708 ns) | power-3 |
| Hold, every corner, `func` and `shift` | no negative slack | hold WNS +0.111 ns (fast corner, a multiplier register's scan input in the pilot unit); removal +0.382 ns (`hresetn`); `rst_n` removal in `shift` +1.686 ns at the slow corner | power-3 |
| Clock-gate enables | setup and hold at every gate | worst gating check +2.885 ns setup (slow) and +0.323 ns hold (fast), `func` | power-3, own OpenSTA reading of sign-off's database |
| Scan shift | 25 MHz, every chain shifts | setup WNS +4.671 ns in `shift`; all 8 chains shift in gate-level simulation | power-3 |
| Port budgets and skew at port registers | the specification's budgets; sign-off's port skew bar (0.5 ns for `clk`) | `sdc` and `clocks` pass; port skew 0.370 ns (slow), 0.224 (typical), 0.186 (fast); clock slew 125 ps at typical (limit 150) | power-3 |
| Macro clock branch | at least 1.25 ns ahead of the register leaves (slow), 0.40 to 0.90 ns (fast) | 1.725 ns and 0.765 ns | power-3, `scripts/clock_report.tcl` |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,507 on the RTL and on both netlists | power-3 (bench, gatesim) |
| Same at 8 and 32 entries | at most 20,318 cycles at 8 | 13,152 and 7,751, as in release 1.0 | `make entries` at 85b735a |
| Bit-exact against the model | every cell and pilot | 16 of 16 bench items; 24 of 24 gate-level items on the synthesized and final netlists | power-3 |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.2% of branches | power-3 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80%; survivors in `runs/runs.rst` (96, 109 and 101 proved by `make mutant-proofs`, and since 7ac6052 13, 15, 90 and 18 within stated conditions) | power-3 |
| Equivalence and RTL | final netlist equal to the synthesized one and to the RTL | `equiv` and `rtl` pass | power-3 |
| Cells | about 33,000 planned, corrected to about 53,000 (specification, Cell count and throughput) | 63,524 logic cells, 7,166 registers; 131,768 synthesized with buffers (`size` passes) | power-3 |
| Outline and utilization | about 2:1, 53%, macros counted | core 3,986.88 x 1,992.06 um; 54.8% (fill left out) | power-3 |
| Hold buffers | under 8% of cell area | 1,926 cells, 2.64% | power-3, `scripts/hold_buffers.tcl` |
| Static IR drop | 3% per rail | 0.104% on VDD, 0.074% on VSS, fed at every TopMetal1 stripe | power-3 |
| DRC, LVS, antennas, routing | clean | no marker, main and extra rules (density not checked); LVS 12 of 12 items; no antenna or router violation | power-3 |
| Crossings, structure | listed schemes; no loop, latch or undriven net | both pass | power-3 |
| Reset | no control output unknown after reset | six of six known (four-state, Icarus) | power-3, `scripts/reset_sim.sh` |
| Hand-off views | LEF, Liberty at both corners, pin file equal to the committed ones | `rebuilt` passes, 4 of 4 | power-3 |
| ECO round | a handful of nets | 20 repair and 186 hold buffers, 1 resized cell, 1,024 nets routed again (release 1.0's eco-3: 42 cells) | power-2, the database of power-3 |

### Release 1.0

Every figure is from run eco-3 at commit c795365 unless the row names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 90 MHz at the slow corner, `func` | setup WNS +0.708 ns at 11.111 ns (`cell_ready` to the cell output registers) | eco-3, c795365 |
| Hold, both corners, `func` and `shift` | no negative slack | hold WNS +0.026 ns (fast corner, an `hclk` path in the bus slave) | eco-3 |
| Scan shift | 25 MHz, every chain shifts | setup WNS +4.24 ns in `shift`; all 8 chains shift in gate-level simulation | eco-3 |
| Port budgets and skew at port registers | the specification's budgets; sign-off's port skew bar (0.5 ns for `clk`) | `sdc` and `clocks` pass; port skew 0.16 ns, clock slew 78 ps at typical | eco-3 |
| Macro clock branch | at least 1.25 ns ahead of the register leaves (slow), 0.40 to 0.90 ns (fast) | 1.504 ns and 0.662 ns | eco-3, `scripts/clock_report.tcl` |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,507 on the RTL and on both netlists | eco-3 (bench, gatesim) |
| Same at 8 entries | at most 20,318 cycles | 13,152 | `scripts/run_entries.sh 8`, 82b0581 |
| Bit-exact against the model | every cell and pilot | 12 of 12 runs on the RTL; 24 of 24 gate-level items on the synthesized and final netlists | eco-3 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.3% of branches | eco-3 |
| Mutants | 85% of 30, 70% of 20 in control logic | 100% and 85%; the three survivors are proved to change no output | eco-3; `make mutant-proofs` |
| Equivalence and RTL | final netlist equal to the synthesized one and to the RTL | `equiv` and `rtl` pass (every register paired and proved) | eco-3 |
| Cells | about 33,000 planned, corrected to about 53,000 (specification, Cell count and throughput) | 63,767 logic cells; 132,365 synthesized with buffers (`size` passes) | eco-3 |
| Outline and utilization | about 2:1, 53%, macros counted | core 3,986.88 x 1,992.06 um; 55.0% routed (fill left out) | eco-3 |
| Hold buffers | under 8% of cell area | 1,004 cells, 1.36% | eco-3, `scripts/hold_buffers.tcl` |
| Static IR drop | 3% per rail | 0.064% on VDD, 0.051% on VSS, fed at every TopMetal1 stripe | eco-3 |
| Power | reported | 40.96 mW on the 2K workload at 90 MHz (clock 20.64 mW, sequential 14.96 mW, macros 2.06 mW) | eco-3 |
| DRC, LVS, antennas, routing | clean | no marker, main and extra rules (density not checked); LVS 12 of 12 items; no antenna or router violation | eco-3 |
| Crossings, structure | listed schemes; no loop, latch or undriven net | both pass | eco-3 |
| Reset | no control output unknown after reset | six of six known (four-state, Icarus) | eco-3, `scripts/reset_sim.sh` |
| Hand-off views | LEF, Liberty at both corners, pin file equal to the committed ones | `rebuilt` passes, 4 of 4 | eco-3 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the block specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, gate-level benches for scan shift and reset, and a behavioural model of the kit clock gate |
| `model/` | the bit-exact reference model (Python, numpy) and the case generator |
| `tests/cases/` | generated test inputs and expected outputs (regenerate with `make cases`) |
| `tests/` | self-tests of the model, the mutant proofs, the capture test's bench and checker, and the planted faults of the project's own checks |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, pins, power grid, scan, placement, clock tree, ECO |
| `eco/` | release 1.3's metal-only ECO: the RTL and mutant-proof patches, the patch's derivation and its stage, and the base's checksums |
| `scripts/` | bench runner, entry-count runs, cell counts, floorplan check, scan shift and reset simulations, hold-buffer and clock reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing models at the slow and fast corners and the pin file, written by `make handoff-views` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenSTA (`sta`), Yosys with `read_slang` and ABC, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. The standard cells' Liberty is taken from the flow
platform's copy of the kit (`$FLOW_HOME/platforms/ihp-sg13g2/lib`, revision 0.1.3), which is the one sign-off reads;
the kit's own revision 0.1.4 times the cells about 2% slower (plan, Timing plan).

## Commands

The test command, run by CI, is `make ci`: the model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants`, the mutant proofs (about 7 minutes), the testbench on 8- and 32-entry builds (and a planted failure
of that script), the flow through global placement with its checks, the placed design, the early sign-off run on it,
the floorplan check, and the scan shift and reset simulations on the placed netlist, each check with its planted
failure. The parts run side by side, each with its log in `build/ci/`, and `make ci` prints a table of their times.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO round, builds the hand-off views, and
runs `signoff run signoff/crozon_fep.toml --record` and the project's own checks on the final database. From an empty
`build/` it took 3 h 17 min on eight threads in run power-1 (1 h 30 min of flow and ECO round, then the views,
93 minutes of sign-off, most of it the kit's extra DRC rules, and the own checks), while two other flows shared the
machine. Run power-3-clean, from an empty `build/`, took 3 h 30 min: 1 h 49 min of flow, ECO round and
views, then 1 h 41 min of sign-off and own checks, with a release run and CI sharing the machine. With every flow
stage kept, run power-3 took 86 minutes: 80 of sign-off and 6 of own checks. Run latency-4 built every stage from an
empty `build/` in 1 h 38 min (flow, ECO round and views, with CI sharing the machine at first), and sign-off and own
checks then took 73 minutes. For run metal-1 the base's stages took 1 h 24 min from an empty `build/`, the patch
with its derivation, final report, GDS and DEF comparison 18 minutes, and `make signoff` with every stage kept 1 h 30 min: 75 minutes of sign-off, most of it the kit's extra DRC rules, and 14 of own checks, with CI sharing the machine.
The flow's stages are kept when the content of their inputs has not changed.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, final report, GDS |
| `make eco-gds` | the ECO round on the routed database and its GDS: release 1.2's signed database, the base of release 1.3 |
| `make eco-rtl`, `eco-tests` | release 1.3's RTL and mutant proofs: `rtl/` and `tests/mutants/` with the patches in `eco/`, copied to `build/eco/` |
| `make base-check` | the rebuilt base's final netlist and DEF against release 1.2's SHA-256 sums |
| `make patch-logic`, `patch-plan` | the pins that move, from the new RTL's synthesis against the base's, and the nets they join in the routed base |
| `make metal`, `metal-gds` | the metal-only patch on the base (reconnection and incremental routing), then its final report and GDS, the database that is signed off |
| `make metal-report`, `metal-picture` | the nets whose wiring changed, by name, and pictures of the patched block and of the patch's nets |
| `make signoff` | all of the above, the whole sign-off and `make own-checks` |
| `make own-checks` | floorplan and scan targets, scan shift, four-state reset, scan capture and its timing, hold-buffer area and clock arrivals on the final database, and the base and patch checks, each followed by its planted failure |
| `make handoff` | the hand-off views in `build/handoff/`: GDS with the SRAMs merged, abstract LEF, Liberty at the slow and fast corners, netlists with and without supply pins, SPEF at both corners, integration SDC and pin file, each checked as it is built, and the integration SDC read in a small parent at both corners, with ideal clocks and balanced to the block |
| `make handoff-views` | copy the abstract, both timing models and the pin file into `views/` and regenerate the pin table of the integration notes |
| `make handoff-bad` | the view checks, each shown to fail on a planted fault |
| `make mutant-proofs` | the proofs on release 1.3's RTL that mutants 96, 109 and 101 of the sequencer and 13, 15, 90, 6 and 18 behind the clock gates change no output, each within its stated condition, and their failing runs on changed designs |
| `make capture-test`, `capture-timing` | the gate-level capture test on the final netlist and the capture timing at both corners; `-bad` runs them on release 1.2's database, where they must fail |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |

The project's own checks cover what sign-off does not measure: the scan shift through every chain
(`scripts/scan_shift.sh`), a four-state reset simulation in Icarus (`scripts/reset_sim.sh`), utilization and the
floorplan and scan targets (`scripts/check_floorplan.tcl`), hold-buffer area against 8% of cell area
(`scripts/hold_buffers.tcl`), insertion delay and skew at the port registers and macros with the macro branch's
lead (`scripts/clock_report.tcl`), scan capture through the clock gates at gate level (`scripts/capture_test.sh`) and
its timing with `scan_en` free (`scripts/capture_timing.tcl`, which sign-off's modes cannot time since both hold
`scan_en` constant), and the patch's base and derivation (`make base-check`, `eco/patch_logic.py`). Flat timing across a hierarchy does not apply, since the block is one flat level.
The integration notes (`doc/integration.rst`) give the chip team the outline, pins, supply, clocks, resets, port
budgets, boot sequence, test access and power.

## Open items

Releases 1.1 to 1.3 have no sign-off miss, and `signoff/pending` is empty. The items below are limits and
weaknesses of the design, the flow or the checks, found by the runs or by reading them.

- Release 1.2's ECO round added 40 cells against its target of 30 (118 nets routed again against 200): 18 buffers
  for slew, fanout and capacitance on the extracted wires, 17 hold buffers and 5 buffers on the hold buffers' nets,
  and the antenna repair then added 10 diodes. The repair buffers come from the 20% slew and capacitance margins
  that the round keeps on the extracted wires, where routing has added to nets that the flow's stages left just
  inside them; the hold buffers from routing taking about 0.11 ns of hold from the global-route estimate. Six of
  the round's fanout repairs are on placement's own buffers (fanout 9 to 12 against the Liberty's 8), which the
  report after global route already lists but the stage's `repair_design` did not count or mend; why is not known.
  Repairing
  electrical limits after global route on the routed layers' figures, or a wider margin in the flow's stages than
  in the round, would leave it fewer; neither has had a run.
- Release 1.2's hold buffers are 1.941% of the cell area, against the release target of 2.0%: the flow's stages
  repair hold to 0.15 ns, which added 1,221 of them at the clock tree stage.
- Release 1.1's signed-off database keeps the weaknesses its record lists (`runs/power-3.rst`): `cell_ready` at
  +0.326 ns, the tree builder's 158 `sg13g2_buf_16` delay buffers, the ECO round reading its SDC before the
  extracted parasitics, the flow-only `rst_n` bound through the synchronizers' bypass and 186 ECO hold buffers.
  Release 1.2 mends each of them.
- The flow reads the flow platform's copy of the kit's standard-cell Liberty (revision 0.1.3), since sign-off reads
  that one; the kit's own revision 0.1.4 is about 2% slower on the same cells. A chip that times the block with the
  newer revision will read its paths that much longer (latency-3's worst path 0.226 ns).
- The clock wire estimate of the tree stages uses one figure for every horizontal clock wire on Metal5 (0.19 fF/um,
  the long wires' extracted value), which is high for short ones: the routed mean came out 0.3 to 0.4 ns under the
  clock tree stage's estimate in latency-3 and latency-4. The clock slew repair splits trunk nets with
  `sg13g2_buf_8` (eight in latency-4), each a level more on every branch behind it; a stronger trunk there would
  give some of that latency back. A per-length figure, or balancing again after global
  routing, would narrow the branch spread further.
- Release 1.2's base has no spare cells, so release 1.3 could only reconnect pins of placed cells, and a logic
  change after this one needs a new base, with spare cells placed after global placement and their inputs tied.
- Capture is timed by the project's own OpenSTA session (`scripts/capture_timing.tcl`), not by sign-off, whose
  modes are `func` and `shift`. `scan_en` reaches the gates' and flops' test pins up to 10.09 ns after its port at the
  slow corner, through a buffer tree built for shift at 25 MHz, so a tester must lower it 7.81 ns before a capture
  edge (integration notes, Test). The capture test judges the register-bank gate (`u_regs.u_cg_load`) by its
  registers' clock pins alone, since its registers' data equals their value whenever that gate is closed.
- Release 1.3 changes no functional path, but routing again changes parasitics: in the Liberty models `ahb_addr[6]`'s
  setup and hold moved by up to 0.118 ns (every other figure by 5 ps or less). The net after `place30919` on its path
  kept its wiring, but `net31555`, a `scan_en` net that the patch routed again, no longer runs beside it: its
  coupling of 45 fF there is gone (the flow's extraction, slow corner). The flow's final report counts one fanout violation, on a functional net
  with 8 loads and an antenna diode (`fanout35259`), as in release 1.2; sign-off counts the diode as capacitance.
- The mutants 13, 15, 90 and 6 of release 1.3's draw survive the sign-off mutant check, whose own analysis times
  out on them, and 18 is set aside by it. `make mutant-proofs` proves them with the gates modelled as the kit's
  latch cell, each within a stated condition (`runs/runs.rst`): 13 with `scan_en` steady (a pulse before the
  twiddle table's first read does change an output), 15 and 90 with `scan_en` low, and 6 and 18 from the read
  register's first load on (before it the two designs show different power-up values, which no consumer samples by
  argument only). The sequencer
  mutants 96, 109 and 101 are proved by `tests/mutants/fft_seq_equiv.sh`. The test that catches the stale-move
  mutant rests on a one-cycle latency of the pilot unit; if that changes, the run still passes but no longer catches
  it.
- Power on the workload rose from 36.7 mW (eco-1) to 40.96 mW (eco-3) in release 1.0. The records show 375 more
  flops, most of them from synthesis keeping registers that it used to merge (`flow/synth_registers.tcl`), and a
  clock tree that grew beyond that count; eco-3's tree contents were not recorded (`runs/power-1.rst`).
- Release 1.0's hold at the fast corner has +0.026 ns, on an `hclk` path in the bus slave, with the clock's 0.6 ns
  hold uncertainty included. The flow now reads the fast corner's capacitance as sign-off does; power-1 kept
  +0.120 ns on that path, and in power-3 no hold path in either mode at any corner has less than +0.111 ns.
- The six deinterleaver wirings and the first twelve values of 2K `H0` and `H1` are held to the standard's figures by
  a model test; the rest of each sequence, and the continual-pilot and reserved-carrier lists of the test cases,
  which are the project's own, have not been compared with an independent source.
- The 2K PP7 closing symbol gives 1,633 cells by the rule that gives every other published count, where the
  standard lists 1,632; the cause has not been found. Tone reservation in data symbols and MISO are not supported.
  `FRAME.CLOSING` is not checked against the combinations that have no closing symbol.
- The cell ports carry no frame marker, so a frame whose first windows are skipped starts above `cell_symbol` 0
  (interface, Cells).
- The reset simulation covers both resets together from an unknown state with one clock phase; each reset alone is
  covered by the RTL testbench only. The scan shift simulation is zero-delay and two-state, and there are no ATPG
  patterns, so fault coverage has not been measured.
- The IR drop (0.036% in latency-4) is fed at every TopMetal1 stripe, the block's supply pins, so it shows little. The
  chip's TopMetal2 grid and its feed points are not known to the block and were not modelled. The GDS has no fill,
  and DRC did not check density.
- The clock report judges the lead on late arrivals, as the tree hook measures it. Without derate it is 1.332 ns at
  the slow corner and 0.572 ns at the fast one in latency-4 (1.411 ns at the slow corner in release 1.0), still inside
  the bounds.
- In OpenSTA with ideal clocks, a parent whose registers are clocked later than the block's misses hold on the
  block's outputs: `make handoff`'s case at 2.9 ns misses by 1.94 ns with latency-4's models. A parent balanced to the
  block (propagated clocks, its registers at each clock's mean arrival in the block) passes at both corners. The
  models now leave the macro branch out of their clock tree paths, which made that late case read 0.69 ns in release
  1.1. The integration notes give every case with latency-4's models.
