Crozon-FEP design review
========================

The plan was reviewed twice by readers who had only the requirements and the plan, each working concrete cases
through it. Every fault they could show is listed here with the change it caused and the test or run that covers it.
Rows R1 to R11 come from the first review and R12 to R17 from the second. Test names are the testbench runs
(``+test=NAME``); a status of "open" means that the covering run has not passed yet (see the runs table).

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

Not taken up
------------

The first review found the channel to be 590 um tall inside the halos rather than 630; the plan was corrected. The
area, utilization, pin counts per edge, the ``cell_ready`` logic depth and the IR drop estimate closed when
recomputed.
