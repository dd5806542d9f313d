# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Signed-off layout](runs/eco-3.png)

## Releases

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | f0a1504 | first release | `make signoff` at c795365 (run eco-3, SIGNOFF PASS and every own check), and at f0a1504, which adds only that run's record, `make signoff` again and `signoff run --release` (both PASS) |
| 1.1 | not yet released | clock gates on every register group of low load duty, a clock tree built for power, the flow's own fixes for `rst_n` removal, hold margin and correlation | not signed off: run power-1 (8721a0c, ECO round at 4876893) met the power goal with 16.78 mW but failed port skew at the slow corner (0.638 ns against 0.5 ns) and the views, which are still release 1.0's (`runs/power-1.rst`) |

Release 1.0 is **signed off**. `make signoff` in a checkout of commit c795365 gave SIGNOFF PASS in modes `func` and
`shift` at the slow, typical and fast corners, and every one of the project's own checks passed (run eco-3,
`runs/eco-3.rst`). The checkout's flow stages up to the routed database were those built from 635c9b5 in the same
folder, kept because their inputs were equal in content, and the ECO round ran again. Commit f0a1504 adds only that
run's record (`runs/signoff.csv` as it was then) to c795365. At that commit `make signoff` passed again with every
own check, and `signoff run signoff/crozon_fep.toml --release` gave SIGNOFF PASS (31 checks passed, the recorded
figures matched). The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells, which
`make signoff` runs and passes. The repository carries no tag; releases are named by commit.

Release 1.1 cuts power on the 2K workload from 40.96 mW to at most 28.0 mW, the specification's new goal, with the
same function, ports, outline, clocks and other targets. Its RTL differs from 1.0 only in clock gates and their
enables (plan, Power). It is not signed off yet. Its last whole run, power-1, gave 16.78 mW against release 1.0's 40.96 mW, and
passed every sign-off check, the kit's extra DRC rules and the project's own checks included, but two:
the port registers spread 0.638 ns about their mean at the slow corner (limit 0.5 ns), because the tree builder left
the gated branches up to 0.8 ns ahead of the free tree, and the hand-off views in `views/` are still release 1.0's.
The cause of the skew is fixed in the tree hook (3440950), which levels
every gated branch with the free tree; run power-2 took that tree through the ECO round, and on its database sign-off's
`clocks`, `slack` and `electrical` passed, with port skew 0.370 ns (`runs/power-2.rst`). The whole run that would
sign release 1.1 off has not been made.

**RTL freeze.** The RTL was frozen at commit 419cd75 and has changed since only for faults found in review, each with
its reason in the commit and a row in `doc/design_review.rst`: the 2K odd-symbol deinterleaver wiring (047f341),
a core reset in the middle of a BIST march (7b50b94), and the P2 and frame-closing symbols with their reserved
carriers (82b0581). The signed-off RTL is that of 82b0581. The outline was fixed at freeze: the core is 3,986.88 x
1,992.06 um and the die 4,010.88 x 2,022.30 um (8.11 mm2), 2:1, sized for 53% utilization with the macros counted.

## Targets and results

This is release 1.0's table, the signed-off one. Every figure is from run eco-3 at commit c795365 unless the row
names another run. Release 1.1's figures so far follow it.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 90 MHz at the slow corner, `func` | setup WNS +0.708 ns at 11.111 ns (`cell_ready` to the cell output registers) | eco-3, c795365 |
| Hold, both corners, `func` and `shift` | no negative slack | hold WNS +0.026 ns (fast corner, an `hclk` path in the bus slave) | eco-3 |
| Scan shift | 25 MHz, every chain shifts | setup WNS +4.24 ns in `shift`; all 8 chains shift in gate-level simulation | eco-3 |
| Port budgets and skew at port registers | the specification's budgets; within 300 ps of the mean | `sdc` and `clocks` pass; port skew 0.16 ns, clock slew 78 ps at typical | eco-3 |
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

### Release 1.1 so far

Every figure is from run power-1 (`make signoff` from a clean checkout of 8721a0c, moved to 4876893 before its ECO
round; `runs/power-1.rst`) unless the row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Power on the 2K workload | at most 28.0 mW (goal `power_mw`) | 16.78 mW (release 1.0: 40.96 mW): clock network 6.52, sequential 5.00, combinational 3.29, SRAMs 1.97 mW; `power` and `goals` pass | power-1 |
| Core clock and hold | 90 MHz at the slow corner; no negative hold slack | `slack` passes, 42 of 42 items; setup +0.308 ns (slow, `func`), hold +0.110 ns (fast); `cell_ready` to `cell_valid` +0.29 ns in the flow's own timing, against +0.708 ns in release 1.0 | power-1 |
| Port skew | within 0.5 ns of the port registers' mean (with macros) | fails: 0.638 ns at the slow corner (0.385 ns at typical); 0.370 ns with the levelled tree | power-1; power-2 (`clocks` passes) |
| Electrical | slew, capacitance, fanout 8 on clocks too | `electrical` passes, 19 of 19 | power-1 |
| Macro clock branch | at least 1.25 ns (slow), 0.40 to 0.90 ns (fast) | 1.68 and 0.74 ns after the tree (flow estimate) | power-1 |
| Sustained 2K throughput | at most 12,190 cycles; 8 and 32 entries unchanged | 8,507; 13,152 and 7,751 | power-1; `make entries` at 85b735a |
| Bit-exact, coverage, mutants | as release 1.0 | `bench` 16 of 16, `gatesim` 24 of 24, `coverage` and `mutants` pass | power-1 |
| Equivalence, DRC, LVS, IR, routing, antennas | as release 1.0 | `equiv`, `rtl`, `drc` (main and extra rules), `lvs` 12 of 12, `ir`, `routing`, `antenna` pass | power-1 |
| Hand-off views | equal to the committed ones | fails: the committed views are release 1.0's | power-1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the block specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, gate-level benches for scan shift and reset, and a behavioural model of the kit clock gate |
| `model/` | the bit-exact reference model (Python, numpy) and the case generator |
| `tests/cases/` | generated test inputs and expected outputs (regenerate with `make cases`) |
| `tests/` | self-tests of the model, the mutant proofs, and the planted faults of the project's own checks |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, pins, power grid, scan, placement, clock tree, ECO |
| `scripts/` | bench runner, entry-count runs, cell counts, floorplan check, scan shift and reset simulations, hold-buffer and clock reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv` |
| `views/` | the hand-off abstract, timing models at the slow and fast corners and the pin file, written by `make handoff-views` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenSTA (`sta`), Yosys with `read_slang` and ABC, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, run by CI, is `make ci`: the model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants`, the mutant proofs, the testbench on 8- and 32-entry builds (and a planted failure
of that script), the flow through global placement with its checks, the placed design, the early sign-off run on it,
the floorplan check, and the scan shift and reset simulations on the placed netlist, each check with its planted
failure. The parts run side by side, each with its log in `build/ci/`, and `make ci` prints a table of their times.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO round, builds the hand-off views, and
runs `signoff run signoff/crozon_fep.toml --record` and the project's own checks on the final database. From an empty
`build/` it took 3 h 17 min on eight threads in run power-1 (1 h 30 min of flow and ECO round, then the views,
93 minutes of sign-off, most of it the kit's extra DRC rules, and the own checks), while two other flows shared the
machine.
The flow's stages are kept when the content of their inputs has not changed.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, final report, GDS |
| `make eco-gds` | the ECO round on the routed database and its GDS, the database that is signed off |
| `make signoff` | all of the above, the whole sign-off and `make own-checks` |
| `make own-checks` | floorplan and scan targets, scan shift, four-state reset, hold-buffer area and clock arrivals on the final database, each followed by its planted failure |
| `make handoff` | the hand-off views in `build/handoff/`: GDS with the SRAMs merged, abstract LEF, Liberty at the slow and fast corners, netlists with and without supply pins, SPEF at both corners, integration SDC and pin file, each checked as it is built, and the integration SDC read in a small parent |
| `make handoff-views` | copy the abstract, both timing models and the pin file into `views/` and regenerate the pin table of the integration notes |
| `make handoff-bad` | the view checks, each shown to fail on a planted fault |
| `make mutant-proofs` | the proofs that mutants 95, 107 and 101 change no output, and their failing runs on a changed sequencer |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |

The project's own checks cover what sign-off does not measure: the scan shift through every chain
(`scripts/scan_shift.sh`), a four-state reset simulation in Icarus (`scripts/reset_sim.sh`), utilization and the
floorplan and scan targets (`scripts/check_floorplan.tcl`), hold-buffer area against 8% of cell area
(`scripts/hold_buffers.tcl`), and insertion delay and skew at the port registers and macros with the macro branch's
lead (`scripts/clock_report.tcl`). Flat timing across a hierarchy does not apply, since the block is one flat level.
The integration notes (`doc/integration.rst`) give the chip team the outline, pins, supply, clocks, resets, port
budgets, boot sequence, test access and power.

## Open items

Release 1.1 is not signed off. `signoff/pending` lists what its last whole run, power-1, failed, with the figure
and cause. The rest below are limits and weaknesses, none of them a sign-off miss of release 1.0.

- Release 1.1's next whole run must show the gated branches levelled (`flow/clock_balance.tcl`, 3440950), which
  power-1 did not have: its port registers spread 0.638 ns about their mean at the slow corner, against 0.5 ns.
  Run power-2 took the levelled tree through the ECO round, where `clocks`, `slack` and `electrical` passed with
  0.370 ns of port skew (`runs/power-2.rst`); its power, DRC, LVS and own checks were not run. The views in `views/` are release
  1.0's, so `rebuilt` fails on any run of release 1.1 until the views of its final database are committed; the
  release needs `make handoff-views`, a commit, and `make signoff` again at that commit, whose stages are kept.
- The `cell_ready` path got longer, against the plan: +0.29 ns in power-1 (flow's timing) and +0.326 ns in power-2
  (sign-off), against +0.708 ns in release 1.0. The gated tree is about 4.6 ns deep at the slow corner instead of
  3.0 ns, and the derate on its uncommon part costs more.
- With the hold relation on `rst_n` kept in the flow's mode, the ECO round's hold buffers on the reset tree broke
  the flow-only 11.1 ns bound from `rst_n` through the synchronizers' bypass (-0.845 ns in power-2). Sign-off's modes
  have no such path and pass; the flow's mode should time the bypass as `shift` does.
- The ECO round of power-1 added 284 hold buffers on scan shift paths between gated and free branches, whose routed
  clock skew differs from the global-route estimate by about 0.2 ns. The flow's own stages do not repair hold after
  detailed routing.
- The gates' test pin is on `scan_mode`, so scan capture never observes an enable (design review R37). The mutants
  13, 15, 18 and 90 of release 1.1's draw, each a power-saving enable or load condition held at 1, survive the
  sign-off mutant check, whose own proof gives up after a minute; each changes no output by the reasoning in
  `runs/runs.rst`, which no proof covers yet. The sequencer mutants 96, 109 and 101 are proved by
  `tests/mutants/fft_seq_equiv.sh`. The test that catches the stale-move mutant rests on a one-cycle latency of the
  pilot unit; if that changes, the run still passes but no longer catches it.
- Power on the workload rose from 36.7 mW (eco-1) to 40.96 mW (eco-3) in release 1.0. The records show 375 more
  flops, most of them from synthesis keeping registers that it used to merge (`flow/synth_registers.tcl`), and a
  clock tree that grew beyond that count; eco-3's tree contents were not recorded (`runs/power-1.rst`).
- Release 1.0's hold at the fast corner has +0.026 ns, on an `hclk` path in the bus slave, with the clock's 0.6 ns
  hold uncertainty included. The flow now reads the fast corner's capacitance as sign-off does, and power-1 kept
  +0.120 ns on that path.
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
- The IR drop (0.064%) is fed at every TopMetal1 stripe, the block's supply pins, so it shows little. The chip's
  TopMetal2 grid and its feed points are not known to the block and were not modelled. The GDS has no fill, and DRC
  did not check density.
- The clock report judges the lead on late arrivals, as the tree hook measures it; midway between early and late it
  is 1.411 ns at the slow corner in release 1.0, still above 1.25 ns.
- In OpenSTA, a parent whose registers are clocked as late as the block's register tree misses hold on the block's
  outputs by up to 0.90 ns with the slow model (integration notes, Clocks).
