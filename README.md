# Crozon-FEP

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator: sample capture into a ping-pong symbol buffer,
a memory-based 2K/4K/8K FFT, common-phase and timing tracking from the pilots, and the frequency deinterleaver, with
an AHB-Lite slave for configuration. It is one flat block, `crozon_fep`, in IHP SG13G2 at 90 MHz, with eight SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed design](runs/place-2.png)

The block is **not signed off**. The design has been taken through detailed placement; clock tree, routing, GDS and
the whole sign-off run have not been done yet (see Open items). The RTL is not frozen yet.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 90 MHz at the slow corner | placed setup WNS +0.722 ns at 11.111 ns, ideal clocks | place-2, 419cd75 |
| Sustained 2K throughput (`busy_cycles_2k`) | at most 12,190 cycles at 16 entries | 8,508 | `signoff --only bench`, acfc90c |
| Same at 8 entries | at most 20,318 cycles | 13,153 | `scripts/run_entries.sh 8`, 419cd75 |
| Bit-exact against the model | every cell and pilot | 10 of 10 runs pass | `signoff --only bench`, acfc90c |
| Coverage | 90% of lines and branches | 98.4% lines, 96.8% branches | `signoff --only coverage`, acfc90c |
| Mutants | 85% of 30, 70% of 20 in control logic | 96.7% and 75% | `signoff --only mutants`, acfc90c |
| Cells | about 33,000 planned, corrected to about 53,000 (specification, Cell count and throughput) | 53,021 by unit synthesis; 61,915 logic cells in the flow's netlist (`size` passes) | 419cd75 |
| Utilization | 53%, macros counted | 57% on the first 3,850 x 1,924 um outline | place-2, 419cd75 |
| Setup and hold in `func` and `shift`, both corners | no negative slack | not measured: no clock tree yet; hold -0.63 ns with ideal clocks at the macro inputs | place-2 |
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
the testbench on 8- and 32-entry builds (and a planted failure of that script), the flow through global placement
with its checks, the placed design, the early sign-off run on it, and the floorplan check with its planted failure.

| Command | What it does |
|---|---|
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, global and detailed placement |
| `make flow-ci` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |

## Open items

Every check that needs the routed layout stands in `signoff/pending` with its reason.

- Clock tree with the early macro branch, routing, GDS and the whole sign-off in both modes are not done, and there is
  no `make signoff` target yet. The project's own scripts for the scan shift simulation, the four-state reset
  simulation, hold-buffer area and clock skew at the port registers are not written yet.
- RTL freeze has not been declared; the outline (first estimate, 57% utilization) is resized from the measured cell
  area at freeze.
- Six mutants survive in the last run (29 of 30 and 15 of 20 caught, both above the bars). Five are in scheduling
  logic of the FFT engine or in capture and change nothing seen at the ports in the runs we have; one is a BIST address
  bit that maps the same 256 words in the same order. They are listed with their analysis in `runs/runs.rst`.
- The deinterleaver wirings were entered from recollection of the standard and not compared with an independent
  source (block specification, Open items). The continual-pilot lists in the test cases are the project's own.
- A core reset in the middle of a BIST march drops `A_BIST_EN` one cycle after a macro access, which breaks the
  macro's guard cycle; the SRAM wrapper's assertion flags it. The testbench resets only in the eight-cycle wait after
  a start. The specification does not yet settle this case.
- The FFT at 16 entries takes 6,601 cycles for 2K against a planned 6,500; the whole chain is well inside its budget.
