Crozon-FEP design review
========================

The plan was reviewed twice by readers who had only the requirements and the plan, each working concrete cases
through it, and a third review covered the change that took continual pilots out of P2 and frame-closing symbols.
Every fault they could show is listed here with the change it caused and the test or run that covers it. Rows R1 to
R11 come from the first review and R12 to R17 from the second. R18 and R19 are the faults that the P2 and closing
change fixed, and R20 to R32 come from the third review. R33 is a fault found later in simulation. R34 to R39 come from a fourth review, of the
clock tree and clock gating of release 1.1, by a reader who had the requirements and the changed sections of the plan
(Clocks, gating and scan; Clock trees; Power) and read the RTL where the plan was not enough. That review ran while
the gates were being written, and its findings were taken up in the runs power-0 to power-2. R40 to R53 come from a
fifth review, of release 1.2's clock tree for latency, by a reader who had the requirements and the changed clock
sections of the plan (Timing plan; Clocks, gating and scan; Clock trees; Gating; Gate timing) and read the hooks and
the clock tree stage database of run cts-latency. R54 is a fault found in run latency-1, and R55 to R57 are faults
found by reading latency-3's paths and slews against sign-off's. R58 to R69 come from a sixth review, of release
1.3's metal-only ECO, by a reader who had the requirements and the plan's section on it (Metal-only ECO) and read
the patch scripts, the RTL patch and the sign-off configuration where the plan was not enough. R70 to R72 are
faults found later by working cases through the frame end, the timing loop's range and the bus slave's reset.
R73 to R76 come from a seventh review, of their mends, by a reader who had the requirements and the changed sections
of the plan and the interface (Timing loop, Capture and windows, Resets; AHB-Lite slave, Registers, Requests that
meet) and read the RTL and the model where those were not enough. R77 is a fault found later by running capture
at the pace at which a window falls due as its half is released, and R78 one of the same cause for a window moved
later. R79 is a layout fault found by a stricter antenna check of the GDS than sign-off's. A row covered
by "specification text" states a rule that no test can hold. Test names are the testbench runs (``+test=NAME``); a
status of "open" means that the covering run has not passed yet (see the runs table).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A toggle handshake loses step when one domain is reset alone: a fabric reset makes a falling request look like
       a new one, and a write answered ERROR during a core reset is carried out after it.
     - high
     - Four-phase level handshake. The AHB side raises a request only with the acknowledge low and withdraws it with
       ERROR when it sees the core reset. The core acts only on a rising request. Each reset lasts at least 100 ns.
     - ``resets``: each reset alone in every cycle of a pending register and table write, both together, at minimum
       length, an access in the first cycle after each.
   * - R2
     - Nothing restarts the state carried between symbols: a mode change or re-enable sends stale deinterleaver cells
       and correlates against stale pilots.
     - high
     - Per-half descriptor latched at window start, and a chain restart (phase loop held, timing state cleared). The
       two-phase deinterleaver (R12) holds every symbol whole, so no fill pass is needed.
     - ``modechange``: cells compared with the model across a mode change and a re-enable.
   * - R3
     - A long ``cell_ready`` low lets capture overwrite the half being output.
     - high
     - Capture opens a window only in a free half, else skips it whole, counts it and restarts the chain. Parity comes
       from the symbol index.
     - ``stalls``: ready low for more than a symbol; every sent symbol compared whole; missing symbols equal ``SKIPS``.
   * - R4
     - The twiddle table had no word for 45 degrees, and Q1.15 cannot hold 1.0; a full-scale product wrapped.
     - medium
     - Word i holds angle i + 1; multiples of 90 degrees bypass the multipliers; every output rounded half to even and
       saturated.
     - ``size8k``: full-scale tone, corner inputs, every twiddle index, bit-exact.
   * - R5
     - BIST started during a pass violates the macro's BIST_EN guard and overwrites the tables under a running engine.
     - medium
     - ``bist_start`` only with the engine disabled and idle; guard cycles around BIST_EN; table access and enable
       refused during BIST; tables must be reloaded after it.
     - ``bist``; an assertion on the guard cycles in the SRAM wrapper.
   * - R6
     - The block never learns a symbol's place in the frame, so the pilot layout, permutation parity and P2 layout are
       wrong, and P1 breaks the window grid.
     - high
     - ``smp_sym_start`` marks symbol 0 of every frame and reseeds the grid; ``l`` travels with the half; CPE folds
       modulo 180 degrees.
     - ``frames``: two frames with a P1 gap.
   * - R7
     - A window move corrupts the next CPE correlation (a 180 degree error at a move of 2 samples).
     - high
     - Superseded by R14: every carrier and stored pilot is corrected by the accumulated move ``T``.
     - ``timing``: moves of 1 and 2 samples.
   * - R8
     - The FFT clock gate stops the multiplier that the output pass borrows for the slope products.
     - medium
     - Both gate enables include the output pass.
     - ``timing`` with sample-clock drift: the moves equal the model's.
   * - R9
     - A one-word skid cannot stop the deinterleaver in the cycle ``cell_ready`` falls.
     - high
     - Four-entry FIFO with credits; ``cell_ready`` drives only the output enables and the read pointer.
     - ``stalls`` with random ready and single-cycle drops; the ``cell_ready`` path in the placed run record.
   * - R10
     - With lo and hi as the lower and upper halves of the sample range, a 2K symbol sits in one bank and misses the
       cycle budget.
     - medium
     - Lane is the lowest address bit and bank the parity of the bits above it.
     - ``busy_cycles_2k`` from ``workload`` against 12,190, and the 8-entry build against 20,318.
   * - R11
     - An early macro clock of 1.0 ns leaves data hold 0.01 to 0.03 ns short at the slow corner.
     - medium
     - Macro branch at least 1.25 ns early at the slow corner, about 0.6 ns at the fast corner.
     - Clock tree run record with macro and register latencies at both corners; hold-buffer area script.
   * - R12
     - In-place deinterleaving with one even and one odd address sequence returns wrongly ordered cells from the third
       symbol on, because in 2K, 4K and 8K ``H1`` is not the inverse of ``H0``; the cell count also changes between
       P2 and data symbols.
     - high
     - The memory is used in two phases per symbol: even symbols are written in order and read through ``H0``, odd
       symbols written through ``H1`` and read in order, each with its own cell count.
     - ``workload`` and ``frames``: more than two symbols of each parity, bit-exact; model self-test of the round trip
       with a transmitter-side interleaver.
   * - R13
     - No frame length is known, so a frame-closing symbol is demapped as a normal one and windows of foreign signal
       are sent after the last symbol.
     - high
     - ``FRAME.LF`` and ``FRAME.CLOSING``: the closing symbol uses its own pilot set and cell count, and no window
       opens after symbol ``LF - 1`` until the next strobe.
     - ``frames``: a frame with a closing symbol followed by a gap.
   * - R14
     - A timing move leaves a phase ramp on later pilots and cells that the channel estimator is not told about.
     - high
     - Each descriptor carries the accumulated move ``T``; the output pass derotates each carrier by the CPE phase plus
       the ramp in one twiddle lookup, and the CPE correlation uses ramp-corrected pilots.
     - ``timing``: pilots and cells bit-exact against the model across moves of 1 and 2 samples.
   * - R15
     - A skipped symbol is invisible at the cell port and misaligns the time deinterleaver for good.
     - high
     - New registered output ``cell_symbol`` carries ``l`` with each cell, under the ``cell_*`` budget; a gap in it
       marks a skipped symbol.
     - ``stalls``: the gaps in ``cell_symbol`` equal ``SKIPS``.
   * - R16
     - A fabric reset during a write can let the core sample a changing address and data and corrupt any register.
     - medium
     - The address, data and read-data holding registers have no reset and change only for a new transfer, so an
       interrupted write is done intact or not done.
     - ``resets``: fabric reset in every cycle of a pending write, configuration read back; the holding registers'
       crossing listed as qualified in the sign-off configuration.
   * - R17
     - The twiddle table's words 0 to 6 round to 32768, which is -1.0 in 16 bits.
     - medium
     - The contents are specified exactly (round half to even, then saturate to 32767) in the specification, the model
       and the boot data.
     - Model self-test of the table rule; ``size8k`` uses every table word.
   * - R18
     - P2 and frame-closing symbols carried continual pilots and no reserved carriers, against the standard's cell
       counts, so ``C``, the deinterleaver skip and every cell of those symbols were wrong, and the CPE pass
       correlated data cells there.
     - high
     - A reserved class for the P2 reserved carriers, held after the continual list in the same table
       (``RC_COUNT``); each symbol kind walks its own list; the CPE pass runs only in data symbols, with a flag that
       says whether the table holds the previous data symbol's pilots.
     - Model test of the P2 and closing cell counts against the standard's figures; ``p2frames``: P2, data and
       closing symbols at 2K and 8K, bit-exact (passes on the RTL of commit 82b0581).
   * - R19
     - The 2K odd-symbol wiring was 4 8 3 2 9 0 1 5 6 7 in both the model and the RTL, so the bench agreed with
       itself. The standard gives 3 2 7 0 1 5 8 4 9 6.
     - high
     - Wiring set to the standard's in the plan, the model and the RTL.
     - Model test holding the six wirings and the first twelve 2K ``H0`` and ``H1`` values to the standard's
       figures.
   * - R20
     - Even and odd symbols were never defined: after a skipped window or a strobe in mid-frame, alternating
       symbols and symbols taken by ``l`` differ.
     - high
     - A symbol is even when ``l mod 2 = 0``, skipped windows counted, as the design already did.
     - ``stalls`` and ``frames``, and the model.
   * - R21
     - A mode change between frames with ``ENABLE`` set keeps the old mode's lists: from 2K to 8K the 18-entry
       reserved list stays, and an 8K P2 symbol gives 4,526 cells instead of 4,472.
     - medium
     - The lists belong to one size and pattern. Software clears ``ENABLE``, waits for ``BUSY`` to clear and reloads
       the table and the counts. No hardware change.
     - Specification text.
   * - R22
     - The CPE section made the next data symbol after a skip the restart window, against Chain restart, where it
       is the next captured window of any kind.
     - medium
     - The next captured window is the restart. A data symbol there gives ``d = 0`` and writes the table; a P2 or
       closing symbol there has no CPE pass.
     - Specification text.
   * - R23
     - The reserved list moves with ``CP_COUNT`` and nothing detects a stale table: ``CP_COUNT`` changed from 45 to
       44 makes words 44 to 61 the reserved list.
     - medium
     - The reserved list is read at ``CP_COUNT`` to ``CP_COUNT + RC_COUNT - 1`` as the counts stand, and software
       rewrites both lists after changing either count; the interface gives a boot sequence. No hardware change.
     - Specification text.
   * - R24
     - ``FRAME.LF = 0`` with ``CLOSING`` set left the closing symbol undefined, and the overflow of ``l`` was not
       stated.
     - medium
     - ``CLOSING`` has no effect while ``LF`` is 0. ``l`` is 11 bits and wraps after 2047, so window 2048 without a
       strobe is ``l = 0``, a P2 symbol.
     - Specification text.
   * - R25
     - The step through the lists was not defined for entries out of order, repeated or ``K`` and above.
     - low to medium
     - One walk rule for the count walk, the output pass and the model: the pointer advances on a match, and an entry
       that is never matched stops the walk for that symbol.
     - The list walk rule in the model and its test of the specification's examples.
   * - R26
     - The closing-count table left out PP6 and PP8.
     - low
     - Added: 1,633, 3,266 and 6,532 for PP6 and 1,420, 2,840 and 5,680 for PP8.
     - Specification text.
   * - R27
     - The CPE example said that P2 symbols do not use the table, but the count walk and the output pass read the
       reserved list from the same macro there.
     - low
     - The column is now "Pilot field".
     - Specification text.
   * - R28
     - The output pass figure of K + 17 cycles rested on an unstated generator rate.
     - low
     - Two candidates a cycle stated. An odd symbol's pass holds K + 17 cycles only while ``C >= N/2``, true for every
       P2 and closing symbol with the standard's lists, and waits for the generator otherwise.
     - Specification text.
   * - R29
     - MISO was not stated as unsupported.
     - low
     - Stated: SISO layouts and counts only.
     - Specification text.
   * - R30
     - With ``LF <= N_P2`` and ``CLOSING`` set, symbol ``LF - 1`` was both a P2 and a closing symbol.
     - low
     - A P2 symbol takes precedence.
     - Specification text.
   * - R31
     - A data symbol's ``C`` was said to depend on the continual list alone, but the scattered positions move with
       ``l mod Dy``.
     - low
     - ``C`` of a data symbol stated to depend on ``l`` as well.
     - Specification text.
   * - R32
     - The interface gave no value for ``RC_COUNT`` (at the reset value 0 a 2K P2 symbol gives 1,136 cells) and left
       the 2K PP7 closing count (1,632 published, 1,633 by the rule) out of its limits.
     - low
     - ``RC_COUNT`` of 18, 36 and 72 at 2K, 4K and 8K given with the effect of 0; the PP7 closing count listed.
     - Specification text.
   * - R33
     - A core reset in the middle of a march clears ``A_BIST_EN`` together with ``A_BIST_MEN``, so the select changes
       in the cycle after a macro access, against the macros' rule and the wrappers' guard assertion. The bench
       reset only in the wait before the march and never saw it.
     - medium
     - ``A_BIST_EN`` has no reset. A hold register keeps it high through the first clock edge after ``rst_n`` falls
       in a march, so it falls at the second edge, a whole cycle after the last access; the other BIST strobes still
       clear at once. Normal entry and exit are unchanged.
     - ``bist_reset``: rst_n asserted in every cycle of one march step on each macro kind, wrapper assertion armed;
       status, march pattern left in both tables, no resumed test, reload and a bit-exact case after it. It fails on
       the RTL before the fix (the 2048x64 wrapper's assertion) and passes after it.
   * - R34
     - The plan did not say where gated registers get their clock against ungated ones. About 3,770 flops sit behind
       a gate and about 1,100 behind two in series (operand file, twiddle queue and set items under the FFT gate).
       Unbalanced, they would be clocked 1 to 2 ns late, which costs the operand file's read paths, needs hold buffers
       on the butterfly writes and moves the macro lead.
     - high
     - Confirmed by run power-0: the tree builder's own balancing left the FFT's gated registers about 0.8 ns ahead
       of the free tree, the port registers 0.69 ns about their mean against 0.5 ns, and the lead at 1.33 ns at the
       fast corner, over its 0.90 ns ceiling. The tree hook now levels every gated branch with the free tree by
       delay cells ahead of its gate, outer gates first, and then delays the macro branch until the fast lead is at
       most 0.85 ns (Clock trees).
     - Sign-off ``clocks`` (port skew) and hold at every macro pin at both corners, and
       ``scripts/clock_report.tcl``. Power-1, built before the levelling, failed port skew (0.638 ns); power-2, with
       it, passed ``clocks`` (0.370 ns), ``slack`` and ``electrical``, and power-3, the whole sign-off of that
       database, passed every check with every macro pin's hold met and a lead of 1.725 ns (slow) and 0.765 ns
       (fast). Closed.
   * - R35
     - The gate-timing budget left out the gate cell's setup, late launch and wire, and several enables cross units
       (the symbol buffer's port gates, the twiddle lookup gate, the capture gate's move input from the pilot unit).
     - medium
     - The budget is stated against the latest launching register; each enable is a register or a short cone, and
       ``cell_ready`` is in none (Gate timing).
     - Sign-off setup in ``func`` at the slow corner, which times every gate's enable pin: run power-1 passed, worst
       +0.308 ns on an operand file write path, not on an enable; in power-3 the worst gating check is +2.885 ns
       (setup, slow) and +0.323 ns (hold, fast).
   * - R36
     - The cell port's data registers and read pointer are behind a gate while ``cell_valid`` is not, and
       ``cell_ready`` is captured on that branch; the pilot port registers share a gate with output pass logic.
     - medium
     - Kept. The gated branches are balanced with the port registers' free ones by the tree builder, and the port
       budgets count from the mean arrival.
     - Sign-off port skew and the ``cell_ready`` path (setup in ``func``). Power-1 failed port skew (0.638 ns at the
       slow corner); power-2 and power-3 passed it (0.370 ns). Open: ``cell_ready`` fell from +0.708 ns to +0.326 ns in
       power-2 and power-3, from one ECO hold cell on the port (0.588 ns at the slow corner) and the deeper tree's
       derate (0.32 ns); ``runs/power-3.rst`` gives the path.
   * - R37
     - With the gates' test pin on ``scan_mode``, the gates are open in scan capture too, so no scan pattern
       observes an enable, and an enable stuck at 1 behaves like release 1.0 in every test.
     - medium
     - Kept in releases 1.1 and 1.2. Release 1.3 moves every gate's test pin to ``scan_en`` as a metal-only ECO on
       release 1.2's database (plan, Metal-only ECO), so a gate is open while the chains shift and follows its
       enable in capture. Fault coverage of the enables is still not measured (no ATPG).
     - Release 1.3's run metal-1: sign-off ``equiv``, ``rtl`` and ``frozen``, the gate-level capture test (which
       fails on release 1.2's netlist) and the capture timing.
   * - R38
     - The plan's gate table had a placeholder for the register, twiddle and BIST gates, "Clocks, gating and scan"
       still spoke of two gates, and the SRAM wrappers' row counted 472 gated flops where 464 are gated and 8 (the
       access flags) are not.
     - low
     - Plan brought up to date.
     - Specification text.
   * - R39
     - A gate whose test pin is left unconnected would close in scan shift, and nothing but a shift through its
       registers would show it (the twiddle table's wrapper was unconnected for a while in the working tree).
     - low
     - Every gate's test pin is on ``scan_mode``; the scan shift simulation shifts through every chain and so
       through every gated flop.
     - ``scripts/scan_shift.sh`` on the final netlist: every chain shifts in power-1 and power-3, and its planted break
       fails.
   * - R40
     - A register behind two gates in series: the plan said the FFT's nested branch sets the tree's mean and that only
       an RTL change could lower it. In the run the balanced tree had a mean of 2.68 ns, and the lead rule (the
       latest macro pin, ``cpilot``'s at 1.37 ns, plus the 1.40 ns target) lifted it to 2.85 ns with a root delay.
     - medium
     - Plan corrected (Latency budget): two things set the mean, the nested branch through balancing and the lead
       rule through the root delay; a faster macro column would lower the second.
     - Clock tree stage of runs cts-latency and latency-1 (``scripts/clock_report.tcl``); sign-off's ``clocks``.
   * - R41
     - The plan's balancing cells and counts (185 ``buf_2`` and 8 ``dlygate4sd3_1``) were those of an older hook,
       and the run it cited had no record.
     - medium
     - Plan updated from the current hook (padding from the slowest delay cell that fits); ``runs/cts-latency.rst``
       records both trees.
     - Specification text and ``runs/cts-latency.rst``.
   * - R42
     - 676 of the tree builder's branch-point buffers and 70 roots were ``sg13g2_buf_16``, 2,817 registers clocked
       straight from one, against the plan's ``buf_16`` at the roots only; two register-tree roots drive a second
       buffer 10 um away.
     - medium
     - The builder's root buffer is ``sg13g2_buf_8``, so its roots and branch points are ``buf_8`` (the tree's
       all-toggling power at the clock tree stage fell from 16.0 to 12.9 mW). The two series pairs are kept and
       listed: they are the builder's own split of a net into its gate and register trees.
     - ``scripts/clock_power.tcl`` on the clock tree stage (cts-latency); sign-off's ``power`` in latency-1.
   * - R43
     - One column buffer drives the clock pins of ``twiddle`` and ``cpilot``, 1.5 mm apart, so ``cpilot`` is the
       latest macro pin (1.37 ns against 1.17 ns) with a clock slew of 0.53 ns at the slow corner.
     - medium
     - Open as designed: the clock slew repair of the tree hook splits that column's loads (latency-3), which gives
       each short macro a buffer of its own. The slew and the SRAM hold it sets are checked by sign-off
       (``electrical``, ``slack``).
     - Sign-off in latency-1 to latency-3 (``electrical`` and ``slack`` pass).
   * - R44
     - The lead had only a slow-corner floor and a fast-corner ceiling; at a fast lead of 0.40 ns about 295 SRAM
       input pins would fall under +0.10 ns of hold. The plan's hold rule counted neither the hold uncertainty nor
       the launching register's early arrival.
     - medium
     - The tree hook now fails below 0.40 ns at the fast corner (the specification's floor); the built tree has 0.56
       to 0.64 ns. A fast-corner rule derived from the SRAMs' own hold is listed as open.
     - Clock tree stage log (lead line) and sign-off ``slack`` at the fast corner.
   * - R45
     - Hold on scan paths between branches at the fast corner: 462 of 2,114 cross-group scan hops needed hold cells
       at the clock tree stage, because only 0.04 ns of latency is common to two branches at that corner.
     - medium
     - Kept: the padding cells are not the cause (fast-to-slow ratios 0.42 to 0.45 for every tree cell); the cells
       are counted against the 2.0% limit.
     - ``scripts/hold_buffers.tcl`` (own check) in latency-1.
   * - R46
     - ``cell_ready`` could not reach +0.708 ns as built: +0.56 ns at the clock tree stage, from 0.38 ns of clock
       term between its reference register (behind two FFT gates) and the capture flops, weak cells in its cone, and
       an input budget of 7.222 ns where the interface rounds to 7.2.
     - high
     - Hold cells stay off its port net and go only where 0.708 ns of setup remains; the ECO round repairs setup to
       0.65 ns on extracted wires.
     - Sign-off ``slack``: +0.812 ns (latency-1) and +0.922 ns (latency-2) on ``cell_ready``; in latency-3 the worst
       setup path is elsewhere (+0.662 ns) and the flow's extraction gives ``cell_ready`` +0.84 ns.
   * - R47
     - The port-budget reference register changes with the corners loaded, and 31 input hold endpoints at the fast
       corner sit within 0.09 ns of the repair margin.
     - medium
     - The ECO round reads the SDC after the extracted parasitics, as sign-off does; the reference register is chosen by
       sign-off's own SDC procedure (``at_mean_arrival``) and is not changed.
     - Sign-off ``slack`` (hold at the fast corner) in latency-1.
   * - R48
     - The ECO round has no limit on its size, repairs setup to 0.1 ns only, and cannot mend a hold miss on a path
       with 0.6 to 0.708 ns of setup.
     - medium
     - Setup to 0.65 ns; the round prints its size and any hold it leaves, and the run record compares them with the
       targets (at most 30 cells and 200 nets).
     - ECO round log in latency-1.
   * - R49
     - Gate timing: the FFT's gate leads its registers by 2.06 ns, not about 1 ns, and the gate's own setup (0.33 to
       0.80 ns) was missing.
     - low
     - Plan corrected (Gate timing); the enables keep +2.30 ns and more.
     - Specification text; OpenSTA on the gates in latency-1.
   * - R50
     - The flow's mode gave ``rst_n``'s scan bypass 33.3 ns where shift gives 30 ns, and the func comment spoke of the
       assertion where the bound constrains the release.
     - low
     - The flow's mode gives the bypass a 30 ns bound; one reset pin reads +22.99 ns there and +23.00 ns in shift.
       Comment corrected.
     - OpenSTA on the clock tree stage database of cts-latency, both modes.
   * - R51
     - The setup margin of 0.3 ns rested on the global-route estimate being pessimistic, which was measured on
       release 1.1 only.
     - high
     - The run record compares the flow's figures at global route, after routing and after the ECO round with
       sign-off's.
     - ``runs/latency-1.rst`` to ``runs/latency-3.rst``: sign-off's setup came out 0.16 to 0.33 ns above the flow's
       final figure and +0.662 ns or more in every run; hold agreed within 0.01 ns. Most of the gap was the Liberty
       revision (R55); in latency-4 the margin is 0.5 ns and the final figure equals sign-off's +0.711 ns.
   * - R52
     - The budget table's branch row (2.3 to 2.9 ns) did not add up (1.93 + 1.10 = 3.03 ns), and registers reach 3.04
       ns at the clock tree stage.
     - low
     - Table rebuilt from the current tree, with the registers' spread stated.
     - Specification text.
   * - R53
     - The macro branch's read path leaves +2.15 ns at the 2048x64 macro, not 2.4 ns: the plan left out 0.3 ns of
       clock-path derate and the Liberty's 9.29 ns at high slew.
     - low
     - Kept; the figure is the run's.
     - Sign-off ``slack``.
   * - R54
     - After detailed routing the west branches (capture, symbol buffer ports and read registers) arrive up to 0.55 ns
       later than the clock tree stage balanced them, so the branch means spread 0.46 ns at the slow corner. Their
       long Metal5 wires have 0.19 fF/um in the extraction against the 0.086 fF/um the estimate used.
     - high
     - The clock wire estimate is taken from the extraction (latency-2).
     - ``scripts/clock_report.tcl`` on the routed databases: spread 0.451 ns (latency-1), 0.278 ns (latency-2),
       0.239 ns (latency-3).
   * - R55
     - The flow timed the standard cells with the kit's Liberty revision 0.1.4 and sign-off with the flow platform's
       copy, revision 0.1.3. On latency-3's routed database, with the same parasitics, the worst setup path read
       +0.436 ns in the flow and +0.662 ns at sign-off, cell by cell about 2% slower; the flow's final figure missed
       sign-off's by 0.16 to 0.33 ns in all three runs, and the 0.3 ns setup margin (R51) rested on that gap.
     - high
     - The flow reads the Liberty that sign-off reads; setup is repaired to 0.5 ns in the flow's stages (plan,
       Timing plan).
     - The signing run latency-4: the flow's final setup and hold (+0.711 and +0.107 ns) equal sign-off's.
   * - R56
     - The tree stage judges clock slew on its estimate, which reads a leaf 3% under to 40% over the extraction, and
       nothing later looks at it: sign-off found 160 to 166 ps against 150 ps at the typical corner in latency-1 to
       latency-3, on one leaf of eight registers behind an ``sg13g2_buf_2`` each time.
     - high
     - The ECO round sizes up a buffer that drives a clock pin over 0.22 ns of slew at the slow corner on the
       extracted wires (plan, Timing plan). On latency-3's routed database it sized up the capture unit's leaf
       buffer and left no pin over.
     - Sign-off ``clocks`` in latency-4: 129 ps at the typical corner. The tree hook's threshold of 0.22 ns already
       caught every leaf there, and the ECO round found none over.
   * - R57
     - The flow's stages and the ECO round repaired hold to the same 0.1 ns, so every path that routing moved below
       it got a hold cell in the ECO round: 106 of latency-3's 145 ECO cells.
     - medium
     - The flow's stages repair hold to 0.15 ns, the ECO round to 0.1 ns.
     - The ECO round's size in latency-4: 17 hold buffers of 40 cells (latency-3: 106 of 145).

   * - R58
     - Fanout and capacitance on the touched nets are judged by nothing. Every touched net is on the ``scan_en`` or
       ``scan_mode`` tree, both sign-off modes hold these pins constant, and OpenSTA leaves a net held by case
       analysis out of its max fanout and max capacitance checks (a ``sg13g2_buf_1`` driving 40 inverters reads
       fanout 40 against 8 with its input free, and nothing once the input has ``set_case_analysis 0``). A
       ``scan_en`` net pushed to 9 loads would pass every check the plan listed.
     - medium
     - The capture timing frees ``scan_en`` and judges slew, capacitance and fanout on both test trees against the
       Liberty's limits, and fails over them. Plan, Checks.
     - Capture timing at both corners, and its planted failure with the fanout limit lowered below the largest
       load count.
   * - R59
     - The nearest-net rule had no distance bound. A gate whose nearby ``scan_en`` nets are full joins the next net
       with room however far, and a test pin's gate area (0.18 um2) at the antenna ratio of 200 allows about 180 um
       of Metal1-wide wire before a layer change, with no diode allowed. After three rounds of layer changes the
       metal stage only printed a line.
     - low
     - The plan stops on a join over 100 um. The metal stage writes the antennas it could not mend, with their
       ratios, to ``6_metal_antenna.rpt``, and sign-off's ``antenna`` judges them.
     - Run metal-1: longest join 28.4 um; sign-off ``antenna``.
   * - R60
     - Antenna diodes stay on ``scan_mode`` when the pin they protect moves, so the new ``scan_en`` wire to that pin
       has no diode and the ``scan_mode`` wire still runs to the diode.
     - low
     - Kept. A diode on the old net still protects that net's rerouted wire, and the new joins are short enough to
       meet the ratio by layer changes. Reconnecting a diode's pin to the new net is the fallback where they are not.
     - Sign-off ``antenna`` in run metal-1.
   * - R61
     - The plan named only the gate's setup check for a falling ``scan_en``. A fall inside the latch's hold window
       after the last shift edge can cut that edge's pulse short, and a rise inside the hold window after the
       capture edge can open a closed gate late.
     - low
     - Plan, Checks: ``scan_en`` meets every gate's setup and hold on both edges around capture, and the capture
       timing reports all four limits.
     - Capture timing at both corners (integration notes, Test).
   * - R62
     - Capture is timed by the project's own OpenSTA session, not by sign-off, so sign-off's ``slack``,
       ``electrical`` and ``exceptions`` never see it.
     - medium
     - Not taken up. Sign-off's modes are the specification's ``func`` and ``shift``. The capture timing is the
       project's own check for what they leave out, with its planted failure.
     - Capture timing and ``capture-timing-bad`` in ``make signoff``'s own checks.
   * - R63
     - The only checks that see the ``SCE`` pins were not wired in: ``equiv`` and ``rtl`` hold ``scan_en`` at 0, so
       a test pin left on a tie or a wrong net passes both, and the capture test and capture timing were not
       included by the Makefile while ``own-checks`` called them.
     - medium
     - Both make fragments included, with their planted failures in ``own-checks``.
     - ``make signoff`` of run metal-1: both pass on the patched database and fail on release 1.2's.
   * - R64
     - The restated mutant proofs dropped mutant 18 (the deinterleaver's read register loading at every edge)
       because sign-off now sets it aside, and proved only mutant 6, the same change in the pilot table's wrapper.
       The 2048x64 wrapper, with six instances, would then rest on sign-off's setting aside alone.
     - low
     - Both read-register proofs are kept, one for each wrapper, each with its planted failure.
     - ``make mutant-proofs``: ``read_register_equal`` for mutants 6 and 18.
   * - R65
     - The plan says that release 1.2's unpatched netlist fails ``equiv`` and ``rtl``, and nothing runs it. For
       ``rtl`` the failure is not certain, since most gated groups keep their own load condition.
     - low
     - Run once and recorded as the patch's failing case; it is not a standing check.
     - Run metal-1: ``equiv`` and ``rtl`` on release 1.2's database with the new RTL.
   * - R66
     - The claim that the abstract and pin file do not change is never checked. Each committed view's first line
       names its database, so a view built from the patched database differs in that line, and once the views are
       committed again ``rebuilt`` compares release 1.3 with itself.
     - low
     - Before they are committed, the new views are compared with release 1.2's without their first line, and the
       differences are recorded.
     - Run metal-1's record; sign-off ``rebuilt`` after the commit.
   * - R67
     - The hand-off does not say how ``scan_en`` is timed at the capture edge, the Liberty views give it only a
       capacitance, and the integration notes still said that ``scan_mode`` opens the gates.
     - medium
     - Integration notes, Test: the gates open on ``scan_en``, and the settling figures for ``scan_en`` around the
       capture edge at both corners come from the capture timing. A capture mode in the integration SDC is not
       added, since the chip's test timing is the test controller's.
     - Integration notes, Test (run metal-1's figures).
   * - R68
     - The ECO has no sign-off configuration of its own: ``signoff/crozon_fep.toml`` became release 1.3's, and no
       goal bounds ``nets_rerouted``.
     - low
     - Not taken up. The configuration is that of the block, with the same limits, the ``[frozen]`` table and the
       patched database, and release 1.2's stays at its own commit. The rerouted nets are listed by name, the
       patch's apart from those the router moved.
     - ``make metal-report`` and sign-off ``frozen`` in run metal-1.
   * - R69
     - The plan's figures for the patch (13 reconnections, 18 nets routed again) have no run record.
     - low
     - A run record for the first ``make signoff`` of release 1.3, with the patch table and the rerouted nets.
     - ``runs/metal-1.rst``.
   * - R70
     - ``FRAME`` written with ``LF = 4`` in the middle of window 3 of an 11-symbol frame: window 4 and every later
       one open and leave as data symbols until the next strobe, since the frame end compared ``l`` with
       ``LF - 1`` for equality only.
     - high
     - A frame is over once ``l`` of the next window reaches ``LF``: no window opens or is skipped, and the grid
       stops (Capture and windows).
     - The case of a ``FRAME`` write timed by the program's wait, with an existing test (``make bench-cases``).
   * - R71
     - 2K, GI 1/8, PP2, timing loop on: the slope reads the offset only modulo ``N/(Dx*Dy)`` samples, the target
       ``Ng/2`` lies outside that range, and ``D = -2`` on every data symbol walks the window out of the guard
       interval. At GI 1/128 with PP7 a strobe 4 samples early reads as 9.3 samples late.
     - high
     - The target's own slope is added before the angle wraps, so the range is centred on the target at every guard
       interval and pattern (Timing loop, with the strobe error that the loop corrects).
     - Cases at GI 1/8 with PP2 and at GI 1/128 with PP7 and the strobe 4 samples early (``make bench-cases``); the
       model's loop tests.
   * - R72
     - A fabric reset that falls just before the edge that ends a write's first data cycle: the request rises at
       that edge while the write data register, whose load the reset has already stopped, still holds the previous
       write's data, and the core writes it.
     - high
     - The request rises a cycle after the write data has loaded (Resets; interface, AHB-Lite slave).
     - Specification text: the race lies between two reset nets, which zero-delay simulation and STA do not show.
       An assertion in the bus slave that the request never rises in a cycle in which a holding register loads,
       run by every testbench run, holds the order of the loads and fails on the earlier RTL.
   * - R73
     - 2K, PP1, GI 1/4, ``TIMING_GAIN`` 8, a window 64 samples off the target: ``D`` is clipped to 2 while ``acc``
       grows to about 434 samples of pending moves, and the window swings 61 samples past the target before it
       settles after 665 data symbols. The plan called the range the largest error the loop corrects.
     - medium
     - The range is given as the error from which the loop pulls the window back, with the two-sample limit, and
       the overshoot is an open item. Limiting ``acc`` would change the loop and is not made.
     - Specification text; the model's loop tests hold the sign of the error across the range.
   * - R74
     - ``LF = 4``, ``FRAME`` written with ``LF = 20`` after window 3 has opened: the RTL opens no window until the
       next strobe, but the model opened window 4 as a data symbol, since it ended the frame only at window 4's
       point.
     - medium
     - The model ends the frame as window ``LF - 1`` opens, as the RTL does, and the plan says the rule holds
       whatever ``LF`` is written to in between.
     - Every case regenerated with the mended model, byte for byte as before. The case of the ``FRAME`` writes
       also raises ``LF`` after window 10 of its first frame, and its generator's check fails on the earlier
       model, which opened window 11.
   * - R75
     - The interface gave no outcome for a ``FRAME`` write that meets window ``l``'s point, so a testbench could not
       be written from it.
     - low
     - A row of Requests that meet gives both outcomes.
     - Specification text.
   * - R76
     - The Resets text said the request is cleared only through its synchronizer, but that synchronizer asserts
       asynchronously, so the race is a delay difference between two reset nets, and the new assertion holds by
       construction.
     - low
     - The text names the race between the two reset nets, and R72's cover says what the assertion holds.
     - Specification text.
   * - R77
     - A window moved earlier by ``D = -2`` whose half is released after its moved point and before its unmoved
       point: the move becomes applicable with the release, the count is already below ``-D``, and the window
       opens at once, one or two samples late, with ``T`` of the moved point. Its cells and pilots are those of
       the wrong window, and the grid stays off by that much until the next restart. The same path opens a window
       moved later that a register write makes a restart after its unmoved point.
     - high
     - A window opens only at the point of the move that it takes. One whose point has passed when its move
       becomes known or is dropped is skipped at once, and the grid goes on from its unmoved point (Timing loop).
       The model skips such a window where a restart drops the move; it does not time the chain, so the released
       half never comes late there.
     - The case ``latemove`` with the ``stalls`` test on the 8-entry build at two paces, one for each of the two
       samples at which the move can become known (``make bench-cases-8``), which fails on release 1.4's RTL; the
       model's capture test of a restart after the unmoved point. The restart path in the RTL is read, not
       simulated, since the cases keep register writes away from window points.
   * - R78
     - A window moved later whose half is released between its unmoved and its moved point, where the moved point
       comes more than 45 cycles after the last pilot of the half's symbol: a move is applied only while the half
       is free, so the window is judged at its unmoved point, found held and skipped, though the interface has the
       half free by its point. The symbol is lost and the next window is a restart.
     - high
     - A window is never given up before the point of its move. While its half is held it is judged two samples
       after its unmoved point, the latest point that a move can give, and every skip lets the grid go on from the
       unmoved point (Timing loop; Capture and windows). The model does not time the chain and is unchanged.
     - The case ``heldmove`` with the ``timing`` test on the 16-entry build at two paces, one with windows moved by
       2 and by 1 and one with a window moved by 1 (``make bench-cases``), which fails on release 1.5's RTL.
   * - R79
     - A net across an SRAM's edge whose wire on one layer runs to the macro's input, or from its output, with no
       diode or driver joined to that wire at that layer or below: the SRAMs' LEFs give the gate area behind each
       pin and part of the macro's own wire, so check_antennas passes, while in the GDS, with all the metal inside
       the macro, the cumulative ratio is above the kit's 200 (release 1.6: two SRAM inputs on Metal2, at 240.5 and
       237.0).
     - medium
     - Global routing starts with an antenna diode in the first row in front of each SRAM input and one beside each
       cell input that an SRAM output drives (Floorplan), and the GDS is judged by a strict copy of the kit's
       antenna deck, a ratio up to 220 standing (``make antenna-strict``, in the own checks).
     - ``make antenna-strict-test`` (in CI), whose 240 um line fails; ``make antenna-strict`` in run antenna-1: the
       final GDS passes with two gates at 200.3, and release 1.6's GDS, rebuilt, fails with the two SRAM inputs.

Not taken up
------------

The sixth review found no glitch when ``scan_en`` falls outside the hold windows, in either clock phase. The rule of
at most 6 loads before the join keeps every ``scan_en`` net at 7 or fewer against the Liberty's limit of 8, no
``scan_mode`` buffer is left without a load, since a buffer's input moves only where all its sinks move, and neither
port net is touched, so the abstract's antenna areas and the pin capacitances of ``scan_en`` and ``scan_mode`` stay
as they were.

The fifth review found the ``hclk`` tree and the crossings unchanged by the new ``clk`` tree: the crossing bounds
ignore clock latency, and the two-cycle holding arguments hold with the 2.3 ns between the two trees.

The first review found the channel to be 590 um tall inside the halos rather than 630; the plan was corrected. The
area, utilization, pin counts per edge, the ``cell_ready`` logic depth and the IR drop estimate closed when
recomputed.
