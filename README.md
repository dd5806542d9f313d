# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed design](runs/place-1.png)

The block is **not signed off**. The design has been taken through placement; clock tree, routing, GDS and the full
sign-off run have not been done yet (see Open items).

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 90 MHz at the slow corner | placed WNS -0.38 ns at 11.111 ns (scan paths only; functional paths +0.19 ns), before the clock tree | place-1 (see runs table) |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,508 | `signoff --only bench`, see runs table |
| Same at 8 entries | at most 20,318 cycles | 13,153 | `scripts/run_entries.sh 8` |
| Bit-exact against the model | every cell and pilot | 10 of 10 runs pass | `signoff --only bench` |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 14 of 20 (pass) | `signoff --only mutants` |
| Cells | about 33,000 planned (corrected, see the specification) | 53,021 logic cells by unit synthesis; 50,181 logic cells in the placed netlist | `scripts/count_cells.sh`, place-1 |
| Utilization | 53%, macros counted | 57.5% on the 3,850 x 1,924 um first outline | place-1 |
| Setup and hold, all modes and corners | no negative slack | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| DRC, LVS | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the block specification (`plan.rst`), the interface (`interface.rst`), the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and a behavioural model of the kit clock gate for our own runs |
| `model/` | the bit-exact reference model (Python, numpy) and the case generator |
| `tests/cases/` | generated test inputs and expected outputs (regenerate with `make cases`) |
| `tests/model/` | self-tests of the model |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | ORFS configuration and hooks: floorplan, pins, power grid, scan, placement |
| `scripts/` | bench runner, entry-count runs, cell counts, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command, run by CI, is `make ci`: the model's self-tests, `signoff run --only lock,design,bench,mutants`,
the testbench on 8- and 32-entry builds, the flow through global placement with its checks, the placed design, the
early sign-off run on it, and the floorplan check with its planted failure.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |

## Open items

- Clock tree (early macro branch), routing, GDS and the full sign-off in both modes are not done; `make signoff`
  does not exist yet.
- The outline is the first estimate; it is fixed at RTL freeze from the measured cell area.
- The scan chain outputs miss their 5 ns at-speed budget at placement by up to 0.38 ns, because the chain ends lie
  far from the south-west scan pins.
- The deinterleaver wirings were entered from recollection of the standard and not compared with an independent
  source (block specification, Open items).
- Seven mutants survived the last mutants run and have no better test yet (signoff/pending is empty because the
  check passes; they are listed in the runs table).
