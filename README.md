# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed block](runs/eco-1.png)

The block is **not signed off**. It has been taken to GDS and through the whole sign-off run in modes `func` and
`shift` at every corner (run eco-1, `runs/eco-1.rst`): SIGNOFF OPEN, 28 checks passed and one open, rtl, which
stands in `signoff/pending` and under Open items. `runs/signoff.csv` holds that run's figures, written by
`signoff run --record`.

**RTL freeze.** The RTL is frozen at commit 419cd75; `rtl/` has not changed since. Later RTL changes need a reason
from a report, a review or a failing test. The outline was fixed at freeze: the core is 3,986.88 x 1,992.06 um and the
die 4,010.88 x 2,022.30 um (8.11 mm2), 2:1, sized for 53% utilization with the macros counted.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 90 MHz at the slow corner, `func` | setup WNS +0.857 ns at 11.111 ns (`cell_ready` to the cell output registers) | eco-1, 2c1ad55 |
| Hold, both corners, `func` and `shift` | no negative slack | hold WNS +0.008 ns (fast corner, hclk scan shift path) | eco-1, 2c1ad55 |
| Scan shift | 25 MHz, every chain shifts | setup WNS +4.21 ns in `shift`; all 8 chains shift in gate-level simulation | eco-1 |
| Port budgets and skew at port registers | the specification's budgets; within 300 ps of the mean | `sdc` and `clocks` pass; port skew 0.18 ns, clock slew 131 ps at typical | eco-1 |
| Macro clock branch | at least 1.25 ns ahead of the register leaves (slow), about 0.6 ns (fast) | 1.535 ns and 0.705 ns | eco-1, `scripts/clock_report.tcl` |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,508, on the RTL and on the final netlist | eco-1 (bench, gatesim) |
| Same at 8 entries | at most 20,318 cycles | 13,153 | `scripts/run_entries.sh 8`, 419cd75 |
| Bit-exact against the model | every cell and pilot | 10 of 10 runs on the RTL; on the synthesized and final netlists from three random starts and from all ones | eco-1 |
| Coverage | 90% of lines and branches | 98.4% of lines, 96.8% of branches | eco-1 |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7% and 75.0% | eco-1 |
| Equivalence, final netlist to synthesized | proved | `equiv` passes | eco-1 |
| Final netlist against the RTL | proved | **open**: registers not paired (see Open items) | eco-1 |
| Cells | about 33,000 planned, corrected to about 53,000 (specification, Cell count and throughput) | 53,021 by unit synthesis; 61,915 logic cells in the flow's netlist (`size` passes) | 419cd75 |
| Outline and utilization | about 2:1, 53%, macros counted | core 3,986.88 x 1,992.06 um; 53% after placement, 54.3% routed (fill left out) | eco-1 |
| Hold buffers | under 8% of cell area | 742 cells, 1.05% | eco-1, `scripts/hold_buffers.tcl` |
| Static IR drop | 3% per rail | 0.08% on VDD, 0.06% on VSS, fed at every TopMetal1 stripe (see Open items) | eco-1 |
| Power | reported | 36.7 mW on the 2K workload at 90 MHz (clock network 17.6 mW, macros 2.2 mW) | eco-1 |
| DRC, LVS, antennas, routing | clean | no marker, main and extra rules (density not checked); LVS 12 of 12 items; no antenna or router violation | eco-1 |
| Crossings, structure | listed schemes; no loop, latch or undriven net | both pass | eco-1 |
| Reset | no control output unknown after reset | six of six known (four-state, Icarus) | eco-1, `scripts/reset_sim.sh` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the block specification (`plan.rst`), the interface (`interface.rst`), the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, gate-level benches for scan shift and reset, and a behavioural model of the kit clock gate |
| `model/` | the bit-exact reference model (Python, numpy) and the case generator |
| `tests/cases/` | generated test inputs and expected outputs (regenerate with `make cases`) |
| `tests/` | self-tests of the model, and the planted faults of the project's own checks |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, pins, power grid, scan, placement, clock tree, ECO |
| `scripts/` | bench runner, entry-count runs, cell counts, floorplan check, scan shift and reset simulations, hold-buffer and clock reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, run by CI, is `make ci`: the model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants`, the testbench on 8- and 32-entry builds (and a planted failure of that script),
the flow through global placement with its checks, the placed design, the early sign-off run on it, the floorplan
check, and the scan shift and reset simulations on the placed netlist, each check with its planted failure.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO round, and runs `signoff run
signoff/crozon_fep.toml --record` and the project's own checks on the final database. It takes about two and a half
hours on eight threads.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, final report, GDS |
| `make eco-gds` | the ECO round on the routed database and its GDS, the database that is signed off |
| `make signoff` | all of the above, the whole sign-off and `make own-checks` |
| `make own-checks` | floorplan and scan targets, scan shift, four-state reset, hold-buffer area and clock arrivals on the final database, each followed by its planted failure |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |

The project's own checks cover what sign-off does not measure: the scan shift through every chain
(`scripts/scan_shift.sh`), a four-state reset simulation in Icarus (`scripts/reset_sim.sh`), utilization and the
floorplan and scan targets (`scripts/check_floorplan.tcl`), hold-buffer area against 8% of cell area
(`scripts/hold_buffers.tcl`), and insertion delay and skew at the port registers and macros with the macro branch's
lead (`scripts/clock_report.tcl`). Flat timing across a hierarchy does not apply, since the block is one flat level.

## Open items

Each failing sign-off check stands in `signoff/pending` with its figure.

- **rtl.** The signed-off netlist (eco-1) was synthesized before `flow/synth_registers.tcl`. On it the netlist-to-RTL
  comparison does not pair 1,187 RTL registers, because flat synthesis widened register arrays into shared words,
  recoded six state machines and merged registers with equal next states, and 3,273 registers are then not shown
  equal. The hook maps arrays and flip-flops before synthesis optimizes them. On the synthesized database of the committed
  flow (the CI build of 5126d14) the comparison proves every register and macro input in 58 s, for 354 more flops
  (+1.2% cell area). The committed flow uses it, and
  the next full run is the first to take it through the back end, so `make signoff` at this commit builds that
  netlist, not eco-1's. equiv and gatesim pass on eco-1.
- The ECO round fixes what the flow left: ports of the scan outputs without a buffer, slew on a reset tree that the
  west-zone move stretched, and one hold path at `scan_out[7]`. The next full run should buffer the scan outputs in
  the scan stitch and repair slew with margin at global route, so that the round has less to do.
- Six mutants survive (29 of 30 and 15 of 20 caught, both above the bars). Five are in scheduling logic of the FFT
  engine or in capture and change nothing seen at the ports in the runs we have; one is a BIST address bit that maps
  the same 256 words in the same order. They are listed with their analysis in `runs/runs.rst`.
- The deinterleaver wirings were entered from recollection of the standard and not compared with an independent
  source (block specification, Open items). The continual-pilot lists in the test cases are the project's own.
- A core reset in the middle of a BIST march drops `A_BIST_EN` one cycle after a macro access, which breaks the
  macro's guard cycle; the SRAM wrapper's assertion flags it. The testbench resets only in the eight-cycle wait after
  a start. The specification does not yet settle this case.
- The reset simulation covers both resets together from an unknown state with one clock phase; each reset alone is
  covered by the RTL testbench only. The scan shift simulation is zero-delay and two-state.
- The IR drop (0.08%) is fed at every TopMetal1 stripe, the block's supply pins, so it shows little. The chip's
  TopMetal2 grid and its feed points are not known to the block and were not modelled.
- The clock report judges the lead on late arrivals, as the tree hook measures it; midway between early and late it
  is 1.440 ns at the slow corner, still above 1.25 ns.
- The FFT at 16 entries takes 6,601 cycles for 2K against a planned 6,500; the whole chain is well inside its budget.
