# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Signed-off layout of release 1.7](runs/antenna-1.png)

## Releases

| Release | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | f0a1504 | first release | `make signoff` at c795365 (run eco-3, SIGNOFF PASS and every own check), and at f0a1504, which adds only that run's record, `make signoff` again and `signoff run --release` (both PASS) |
| 1.1 | 0e85748 | clock gates on every register group of low load duty (RTL of 85b735a), a clock tree built for power and levelled after the gates, the flow's own fixes for `rst_n` removal, hold margin and correlation; power on the 2K workload 16.87 mW against 40.96 mW | `make signoff` at 166a178 (run power-3, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/power-3.rst`), again after building every stage from an empty `build/` (run power-3-clean), and `signoff run --release` at 0e85748 (SIGNOFF PASS) |
| 1.2 | 6240672 | the clock tree rebuilt for latency as well as power, the flow on sign-off's Liberty with its own hold margin above the ECO round's; mean `clk` arrival 2.813 ns against 4.589 ns, 14.32 mW against 16.87 mW, `cell_ready` +1.005 ns | `make signoff` at d886a60 (run latency-4, every flow stage built from an empty `build/`, `runs/latency-4.rst`), and `signoff run --release` at 6240672 (SIGNOFF PASS) |
| 1.3 | 5ae77b4 | every clock gate's test pin on `scan_en` instead of `scan_mode` (design review R37), as a metal-only ECO on release 1.2's database: 13 pins of placed cells reconnected and 18 nets routed again, no cell added, removed, resized or moved | `make signoff` at 574947f (run metal-1, release 1.2's database rebuilt and shown equal to it, the patch applied, SIGNOFF PASS with `frozen` passing, every own check passing, `runs/metal-1.rst`), and `signoff run --release` at 5ae77b4 (SIGNOFF PASS) |
| 1.4 | 7be18ac | three faults mended in the RTL (design review R70 to R72): a `FRAME.LF` lowered in mid-frame at or below the next window's `l` now ends the frame; the timing loop measures the window from its target, so it holds the window in the guard interval at every guard interval and pilot pattern; the bus slave raises its request a cycle after the write data has loaded. Release 1.3's test-pin change is in `rtl/` itself. A new layout from synthesis with release 1.2's flow and floorplan | `make signoff` at 6bfc974 (run mend-1, every flow stage built from an empty `build/`, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/mend-1.rst`), and `signoff run --release` at 7be18ac, which adds only the run's record, `runs/signoff.csv` and documents (SIGNOFF PASS) |
| 1.5 | a776d28 | one fault mended in capture (design review R77): a window moved earlier whose half is released between its moved and its unmoved point is skipped instead of opening late with the moved `T`, and the grid goes on from its unmoved point. A new layout from synthesis with release 1.2's flow and floorplan | `make signoff` at 5dea305 (run mend-2, every flow stage built again from synthesis, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/mend-2.rst`), and `signoff run --release` at a776d28, which adds only the run's record, `runs/signoff.csv` and documents (SIGNOFF PASS) |
| 1.6 | b18a0f6 | one more fault mended in capture (design review R78): a window moved later whose half is released between its unmoved and its moved point is captured at its moved point instead of being skipped at its unmoved point. While its half is held, a window is judged two samples after its unmoved point, and every skip lets the grid go on from its unmoved point. A new layout from synthesis with release 1.2's flow and floorplan | `make signoff` at c06e050 (run mend-3, every flow stage built again from synthesis, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, `runs/mend-3.rst`), and `signoff run --release` at b18a0f6, which adds only the run's record, `runs/signoff.csv` and documents (SIGNOFF PASS) |
| 1.7 | e8974ff | an antenna diode in the first row in front of each SRAM input and one beside each cell input that an SRAM output drives, placed as global routing starts (design review R79), and the project's strict antenna check of the GDS with the SRAMs' own metal and gates, on which release 1.6 fails with two SRAM inputs at ratios of 240.5 and 237.0 on Metal2. The RTL and the layout up to the clock tree are release 1.6's | `make signoff` at 1c53c1c (run antenna-1, global routing onwards built again, SIGNOFF PASS in `func` and `shift` at every corner, every own check passing, the strict antenna check among them, `runs/antenna-1.rst`), and `signoff run --release` at e8974ff, which adds only the run's record, `runs/signoff.csv` and documents (SIGNOFF PASS) |

Release 1.7 is **signed off**. With the flow's stages up to the clock tree built again from synthesis at release
1.6's inputs, `make eco-gds` built global routing onwards with the SRAM antenna diodes, and `make signoff` at 1c53c1c,
in a clean checkout sharing that `build/`, kept every stage on its content hash, built and checked the hand-off views,
and gave SIGNOFF PASS in modes `func` and `shift` at the slow, typical and fast corners (30 checks passed, `lock`,
`rebuilt` and `goals` among them, DRC with the kit's extra rules clean, `signoff/pending` empty), and every one of the
project's own checks passed with its planted failure, the strict antenna check of the GDS among them (run antenna-1,
`runs/antenna-1.rst`). 1c53c1c adds to de0d90d only the views of that database and its pictures. The release commit,
e8974ff, adds only antenna-1's record (`runs/signoff.csv`, written by its `--record`), its run record and documents; at
it `signoff run signoff/crozon_fep.toml --release` gave SIGNOFF PASS (31 checks passed, `lock` and `record` among
them, in 36 minutes). Like the earlier releases, the release run leaves out the kit's extra DRC rules for a block of over 10,000 cells, which
`make signoff` ran and passed. Release 1.6 is b18a0f6 (run mend-3, `runs/mend-3.rst`), and 0d587f0 adds to it a lock
that keeps two bench runs on one build folder apart.

Release 1.3's metal-only ECO is kept in `eco/` as it ran: the RTL and mutant-proof patches, the patch's derivation
and stage scripts, and the base's checksums. `eco/eco.mk` is not included by the Makefile, so they are outside this
build and CI; they run at d7d4e92, whose `make signoff` rebuilds release 1.2's base and applies the patch.

**RTL freeze.** The RTL was frozen at commit 419cd75 and changed until release 1.0 only for faults found in review,
each with its reason in the commit and a row in `doc/design_review.rst`: the 2K odd-symbol deinterleaver wiring
(047f341), a core reset in the middle of a BIST march (7b50b94), and the P2 and frame-closing symbols with their
reserved carriers (82b0581). Release 1.1 adds the clock gates and their enables and nothing else (85b735a), release
1.2 changes no RTL, and release 1.3 threads `scan_en` to every gate's test pin (c179a50, as a patch; in `rtl/` since
f509573). Release 1.4 mends three faults (276f20b), each with a case that fails on release 1.3's RTL, release 1.5
one more (6a990d4), with a case that fails on release 1.4's RTL, and release 1.6 another of the same cause
(c43ddcc), with a case that fails on release 1.5's RTL. Release 1.7 changes no RTL. The outline
was fixed at freeze: the core is 3,986.88 x 1,992.06 um and the die 4,010.88 x 2,022.30 um (8.11 mm2), 2:1, sized
for 53% utilization with the macros counted.

## Targets and results

Every figure is from run antenna-1 (`make signoff` at 1c53c1c, `runs/antenna-1.rst`): sign-off's items, or where named
the project's own scripts or an OpenSTA session of our own on sign-off's database and parasitics. Earlier releases'
figures are in their run records and in this file at their release commits.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at every corner, every own check | SIGNOFF PASS (30 checks), own checks pass | antenna-1, 1c53c1c |
| Core clock | 90 MHz at the slow corner, `func` | setup WNS +0.647 ns at 11.111 ns (FFT operand file, `u_fft.tag_r4_q[6]` to `u_fft.u_opfile.g_entry[6].value_q[19]`; release 1.6: +0.795) | antenna-1 |
| `cell_ready` | 7.2 ns input budget, ready acting in its cycle | setup +1.018 ns at the slow corner (sign-off's timing of `func`, to `u_cellout.cell_i[2]`; release 1.6: +0.999 in an OpenSTA session of our own) | antenna-1 |
| Hold, every corner, `func` and `shift` | no negative slack | hold WNS +0.101 ns (fast corner, `u_fft.fft_wen[0]` to `u_symbuf.macro_wen_q[2]`); removal +0.295 ns (`hresetn` in `func` and `shift`, fast) | antenna-1 |
| Scan shift | 25 MHz, every chain shifts | setup WNS +3.779 ns in `shift`; all 8 chains shift in gate-level simulation | antenna-1, `scripts/scan_shift.sh` |
| Port budgets and skew at port registers | the specification's budgets; sign-off's port skew bar (0.5 ns for `clk`) | `sdc` and `clocks` pass; port skew 0.111 ns (slow), 0.069 (typical), 0.051 (fast); clock slew 122 ps at typical (limit 150) | antenna-1 |
| Macro clock branch | at least 1.25 ns ahead of the register leaves (slow), 0.40 to 0.90 ns (fast) | 1.391 ns and 0.599 ns | antenna-1, `scripts/clock_report.tcl` |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,507 on the RTL and on both netlists | antenna-1 (bench, gatesim) |
| Same at 8 and 32 entries | at most 20,318 cycles at 8 | 13,152 and 7,751 | `make entries` at c43ddcc |
| Bit-exact against the model | every cell and pilot | 16 of 16 bench items; 24 of 24 gate-level items on the synthesized and final netlists; the cases of `make bench-cases`, `heldmove` at two paces among them, and `latemove` at two paces in `make bench-cases-8` | antenna-1; 6438987 and c43ddcc |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.0% of branches | antenna-1 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80% (18 set aside); survivors 7, 13, 15, 90, 96, 101 and 109; these and 18 are proved by `make mutant-proofs` (`runs/runs.rst`) | antenna-1; c43ddcc |
| Equivalence and RTL | final netlist equal to the synthesized one and to the RTL | `equiv` and `rtl` pass | antenna-1 |
| Cells | about 33,000 planned, corrected to about 53,000 (specification, Cell count and throughput) | 63,070 logic cells, 7,166 registers; 130,860 synthesized with buffers (`size` passes) | antenna-1 |
| Outline and utilization | about 2:1, 53%, macros counted | core 3,986.88 x 1,992.06 um; 54.6% (fill left out) | antenna-1 |
| Hold buffers | under 8% of cell area | 1,380 cells, 1.946% | antenna-1, `scripts/hold_buffers.tcl` |
| Static IR drop | 3% per rail | 0.037% on VDD, 0.036% on VSS, fed at every TopMetal1 stripe | antenna-1 |
| Power | at most 28.0 mW on the 2K workload (goal `power_mw`) | 14.64 mW (release 1.6: 14.63) | antenna-1 |
| DRC, LVS, antennas, routing | clean | no marker, main and extra rules (density not checked); LVS 12 of 12 items; no antenna (sign-off, from the LEF views) or router violation; strict antenna check of the GDS with the SRAMs' own metal and gates: 2 gates at a ratio of 200.3 (Metal4), which may stand, none over 220 (release 1.6: 4 over 220, at 240.5 and 237.0 on two SRAM inputs) | antenna-1 |
| Crossings, structure | listed schemes; no loop, latch or undriven net | both pass | antenna-1 |
| Reset | no control output unknown after reset | six of six known (four-state, Icarus) | antenna-1, `scripts/reset_sim.sh` |
| Scan capture | every gate closed in capture, `scan_en` timed | 12 of 12 units, 67 gates; `scan_en` must fall 9.15 ns before a capture edge and stay low 1.38 ns after it (slow corner) | antenna-1, `scripts/capture_test.sh`, `scripts/capture_timing.tcl` |
| Hand-off views | LEF, Liberty at both corners, pin file equal to the committed ones | `rebuilt` passes, 4 of 4 | antenna-1 |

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
| `eco/` | release 1.3's metal-only ECO, kept as it ran: the RTL and mutant-proof patches, the patch's derivation and its stage, and the base's checksums; outside this build and CI, they run at d7d4e92 |
| `scripts/` | bench runner, entry-count runs, cell counts, floorplan check, scan shift and reset simulations, hold-buffer and clock reports, the strict antenna check |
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
of that script), the cases of `make bench-cases` and `make bench-cases-8`, the flow through global placement with its checks, the placed design, the early sign-off run on it,
the floorplan check, the scan shift and reset simulations on the placed netlist, and the strict antenna check's own
test on four small layouts, each check with its planted failure. The parts run side by side, each with its log in `build/ci/`, and `make ci` prints a table of their times. Two
bench runs on one build folder (`make entries-bad` and `make bench-cases-8` share the 8-entry build) take a lock on
it and follow each other.

`make signoff` rebuilds everything from a clean checkout to GDS, with the ECO round, builds the hand-off views, and
runs `signoff run signoff/crozon_fep.toml --record` and, side by side with it, the project's own checks on the final
database (their log is `build/signoff/own_checks.log`). For run
antenna-1 the flow built global routing onwards in 1 h 13 min on eight threads (every stage from synthesis took 1 h 59
min for run mend-3), and `make signoff` with every stage kept then took 82 minutes, most of it the kit's extra DRC
rules, with the own checks (the strict antenna check's 22 minutes among them) done within the first hour and CI
sharing the machine for 26 minutes.
The flow's stages are kept when the content of their inputs has not changed.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, final report, GDS |
| `make eco-gds` | the ECO round on the routed database and its GDS, the database that is signed off |
| `make signoff` | all of the above, the hand-off views, the whole sign-off and `make own-checks` |
| `make own-checks` | floorplan and scan targets, scan shift, four-state reset, scan capture and its timing, hold-buffer area and clock arrivals on the final database, each followed by its planted failure, and `make antenna-strict-test` and `make antenna-strict` |
| `make antenna-strict` | the strict antenna check of the final GDS, the SRAMs' own metal and gates included (`scripts/antenna_strict.sh`, about 22 minutes) |
| `make antenna-strict-test` | that check on four small layouts built from the kit's inverter: a 240 um Metal1 line on its input must fail at a ratio of 248.5, a 205 um one pass with its gates listed as standing at 212.3, and a 100 um line and the 240 um line with a diode pass; a report of another top and a cut-off report must fail |
| `make bench-cases` | the cases beyond sign-off's twelve bench runs, each replayed by an existing test: a `FRAME` write that ends a frame, and the timing loop at GI 1/8 with PP2 and at GI 1/128 with PP7 with the strobe 4 samples early, at one sample every 6 cycles; `workload`, which holds the 2K busy time, and the case `heldmove` in the `timing` test at the two paces at which the release of a half falls between the unmoved and the moved point of a window moved later (20544/5000 and 20545/5000 cycles a sample) |
| `make bench-cases-8` | on the 8-entry build of `make entries`: `size8k`, which holds the 8K busy time, and the case `latemove` in the `stalls` test at the two paces at which the release of a half falls between the moved and the unmoved point of a window moved earlier (13363/1820 and 14273/1944 cycles a sample) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS with the SRAMs merged, abstract LEF, Liberty at the slow and fast corners, netlists with and without supply pins, SPEF at both corners, integration SDC and pin file, each checked as it is built, and the integration SDC read in a small parent at both corners, with ideal clocks and balanced to the block |
| `make handoff-views` | copy the abstract, both timing models and the pin file into `views/` and regenerate the pin table of the integration notes |
| `make handoff-bad` | the view checks, each shown to fail on a planted fault |
| `make mutant-proofs` | the proofs that mutants 96, 109 and 101 of the sequencer and 13, 15, 90, 7 and 18 behind the clock gates change no output, each within its stated condition, and their failing runs on changed designs |
| `make capture-test`, `capture-timing` | the gate-level capture test on the final netlist and the capture timing at both corners; `-bad` runs them on the final database with every gate's test pin moved onto `scan_mode` (`scripts/capture_plant.tcl`), where they must fail |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |

The project's own checks cover what sign-off does not measure: the scan shift through every chain
(`scripts/scan_shift.sh`), a four-state reset simulation in Icarus (`scripts/reset_sim.sh`), utilization and the
floorplan and scan targets (`scripts/check_floorplan.tcl`), hold-buffer area against 8% of cell area
(`scripts/hold_buffers.tcl`), insertion delay and skew at the port registers and macros with the macro branch's
lead (`scripts/clock_report.tcl`), scan capture through the clock gates at gate level (`scripts/capture_test.sh`),
its timing with `scan_en` free (`scripts/capture_timing.tcl`, which sign-off's modes cannot time since both hold
`scan_en` constant), and the antennas of the GDS with the SRAMs' own metal and gates (`scripts/antenna_strict.sh`),
which sign-off's `antenna` check judges only from the LEF views. That check runs a copy of the kit's antenna deck,
written at run time, in which a diode or a driver counts for a layer only where metal of that layer or below joins
it to the gate; it fails on a gate over a ratio of 220, lists those from 200 to 220 as standing, and fails on a report
that it cannot read in full. Flat timing across a hierarchy does not apply, since the block is one flat level.
The integration notes (`doc/integration.rst`) give the chip team the outline, pins, supply, clocks, resets, port
budgets, boot sequence, test access and power.

## Open items

Releases 1.1 to 1.7 have no sign-off miss, and `signoff/pending` is empty. The items below are limits and
weaknesses of the design, the flow or the checks, found by the runs or by reading them.

- The ECO round of antenna-1 added 78 cells and resized 1, with 305 nets routed again and 25 antenna diodes
  (`runs/antenna-1.rst`). Release 1.2's round targets of 30 cells and 200 nets were its own and are not met here.
  Repairing slew and capacitance after global route with the routed layers' figures would leave the round less; it
  has had no run.
- In release 1.5 sign-off's worst setup path, +0.566 ns on an FFT sequencer path, read 0.36 ns under the flow's own
  extraction after the ECO round (+0.93 ns). The difference was not traced. In mend-3 the two agree (+0.795 ns),
  which does not explain the earlier gap. Sign-off's slow corner scales the kit's typical extraction's capacitance
  by 1.12.
- Release 1.7's worst setup path, +0.647 ns on the operand file's write (`u_fft.tag_r4_q[6]` to
  `u_fft.u_opfile.g_entry[6].value_q[19]`), is 0.148 ns under release 1.6's +0.795 ns, from the same clock tree
  database with the diodes placed and legalized before global routing. The cause has not been traced. The clock
  branches' spread grew from 0.218 to 0.270 ns at the slow corner.
- The strict antenna check of the GDS passes with two gates at a ratio of 200.3 on Metal4, on an operand-file
  register (`u_fft.u_opfile.g_entry[9].value_q[23]`), above the rule's 200; a ratio up to 220 may stand. It is the
  project's own check: sign-off's `antenna` reads the LEF views, whose SRAM pins carry only part of the macros' metal,
  and does not see these.
- The flow reads the flow platform's copy of the kit's standard-cell Liberty (revision 0.1.3), since sign-off reads
  that one; the kit's own revision 0.1.4 is about 2% slower on the same cells. A chip that times the block with the
  newer revision will read its paths that much longer (latency-3's worst path 0.226 ns).
- The clock wire estimate of the tree stages uses one figure for every horizontal clock wire on Metal5 (0.19 fF/um,
  the long wires' extracted value), which is high for short ones: the routed mean came out 0.3 to 0.4 ns under the
  clock tree stage's estimate in latency-3 and latency-4. The clock slew repair splits trunk nets with
  `sg13g2_buf_8`, each a level more on every branch behind it; a stronger trunk there would give some of that
  latency back. A per-length figure, or balancing again after global routing, would narrow the branch spread
  further.
- The layout has no spare cells, so a logic change needs a new layout from synthesis, as the mends of releases 1.4 to 1.6 did.
- Capture is timed by the project's own OpenSTA session (`scripts/capture_timing.tcl`), not by sign-off, whose
  modes are `func` and `shift`. `scan_en` reaches the gates' and flops' test pins up to 9.76 ns after its port at the
  slow corner, through a buffer tree built for shift at 25 MHz, so a tester must lower it 9.15 ns before a capture
  edge (integration notes, Test). The capture test judges the register-bank gate (`u_regs.u_cg_load`) by its
  registers' clock pins alone, since its registers' data equals their value whenever that gate is closed.
- The mutants 13, 15 and 90 survive the sign-off mutant check, whose own analysis times out on them. Mutant 7
  survived `make mutants` at c43ddcc and in the sign-off mutant check of mend-3 and antenna-1, and 18 is set aside by it. `make
  mutant-proofs` proves them with the gates modelled as the kit's latch cell, each within a stated condition
  (`runs/runs.rst`): 13 with `scan_en` steady (a pulse before the twiddle table's first read does change an output),
  15 and 90 with `scan_en` low, and 7 and 18 from the read register's first load on (before it the two designs show
  different power-up values, which no consumer samples by argument only). The sequencer mutants 96, 109 and 101 are
  proved by `tests/mutants/fft_seq_equiv.sh`. The test that catches the stale-move mutant rests on a one-cycle
  latency of the pilot unit; if that changes, the run still passes but no longer catches it.
- The case that holds the mend of release 1.5 (`latemove`, `make bench-cases-8`) rests on the 8K chain's busy time
  at 8 entries and on the testbench's pace; if either changes, it can pass without a release falling between a
  window's points. `size8k` in the same target holds the busy time, not the release cycle. The mend's other path, a
  register write that makes a window moved later a restart after its unmoved point, is read in the RTL and tested in
  the model only, since the cases keep register writes away from window points.
- The case that holds the mend of release 1.6 (`heldmove`, `make bench-cases`) rests in the same way on the 2K busy
  time at 16 entries, which `workload` holds, and on what nothing holds: the 42 cycles from a symbol's last pilot to
  its release, the `timing` test's random ready pattern and the AHB program's length. Its margins are narrow. The
  window moved by 1 lies only 46 and 47 cycles after the last pilot, and the first frame at the second pace misses
  being held by one cycle. For a window moved by 2, a release after the sample that follows its unmoved point is not
  covered, since at these paces its moved point then lies within 45 cycles of the last pilot, where either outcome
  is allowed. At the first pace release 1.5's RTL fails on the first frame and stops, so its skip of the second
  frame's window shows only at the second pace.
- The timing loop's accumulator is not limited while a move is clipped to two samples, so a large strobe error
  overshoots the target at a high gain before it settles (plan, Open items, with a model run of the loop alone).
- The race that the bus slave's request order closes, between the two reset nets of a fabric reset, is not seen by
  zero-delay simulation or by STA. The assertion in `fep_ahb` holds only the order of the loads and the request.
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
- The IR drop (0.037% in antenna-1) is fed at every TopMetal1 stripe, the block's supply pins, so it shows little. The
  chip's TopMetal2 grid and its feed points are not known to the block and were not modelled. The GDS has no fill,
  and DRC did not check density.
- In OpenSTA with ideal clocks, a parent whose registers are clocked later than the block's misses hold on the
  block's outputs: `make handoff`'s case at 2.9 ns misses by 1.94 ns with antenna-1's models. A parent balanced to the
  block (propagated clocks, its registers at each clock's mean arrival in the block) passes at both corners. The
  integration notes give every case with antenna-1's models.
