Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% on-chip variation
and 0.33 ns setup uncertainty, hold at the worse of both corners; before the clock tree the clocks are ideal and hold
is not meaningful at the macro inputs. Sign-off figures come from its own extraction, flow figures from the flow's.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - before 419cd75 (RTL of the same session, uncommitted)
     - detailed placement
     - -0.378
     - -2.21
     - -0.64 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - ``place-2.rst`` (before)
   * - place-2
     - 419cd75
     - detailed placement
     - +0.722
     - 0.00
     - -0.628 (ideal clocks)
     - not routed
     - not run
     - 1.05e6
     - ``place-2.rst``
   * - route-1
     - 419cd75 (flow 5b80b06)
     - GDS, whole sign-off
     - +0.51 (flow extraction)
     - 0.00
     - -0.017 (sign-off, fast, ``scan_out[7]``)
     - 0
     - 0 (main rules)
     - 1.15e6
     - ``route-1.rst``
   * - eco-1
     - 419cd75 (flow 2c1ad55)
     - ECO on route-1, whole sign-off
     - +0.857 (sign-off, slow, ``func``)
     - 0.00
     - +0.008 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 1.15e6
     - ``eco-1.rst``
   * - eco-2
     - 82b0581 (flow 635c9b5)
     - GDS with the ECO round, sign-off stopped in DRC
     - -0.257 (sign-off, slow, ``func``)
     - -1.05
     - -0.016 (sign-off, fast, ``shift``, removal at ``rst_n``)
     - 0
     - not finished
     - 1.21e6 (database, taps included)
     - ``eco-2.rst``
   * - eco-3
     - 82b0581 (flow c795365)
     - second ECO round on eco-2's routed database, whole sign-off
     - +0.708 (sign-off, slow, ``func``)
     - 0.00
     - +0.026 (sign-off, fast, ``hclk``)
     - 0
     - 0 (main and extra rules)
     - 1.21e6
     - ``eco-3.rst``
   * - cts-power
     - bb59323 (release 1.0's RTL), five trees
     - clock tree on one placement
     - +0.27 to +0.44 (flow, placement estimates)
     - 0.00
     - +0.10
     - not routed
     - not run
     - not recorded
     - ``cts-power.rst``
   * - power-0
     - 85b735a, tree hook of ca86ad0
     - GDS with the ECO round; sign-off stopped after ``power``
     - +0.257 (flow, scaled extraction)
     - 0.00
     - +0.074 (flow, fast)
     - 0
     - not reached
     - not recorded
     - ``power-0.rst``
   * - power-1
     - 85b735a (flow 8721a0c, ECO round 4876893)
     - whole ``make signoff``; fails port skew and the views
     - +0.308 (sign-off, slow, ``func``)
     - 0.00
     - +0.110 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - not recorded
     - ``power-1.rst``
   * - power-2
     - 85b735a (flow 3440950)
     - stages from the tree on, with the levelled tree, through the ECO round; sign-off's ``clocks``, ``slack``
       and ``electrical`` only, all passing
     - +0.326 (sign-off, slow, ``func``, ``cell_ready``)
     - 0.00
     - +0.111 (sign-off, fast)
     - 0
     - not run
     - not recorded
     - ``power-2.rst``
   * - power-3
     - 85b735a (flow 3440950, views 166a178)
     - ``make signoff`` at 166a178 with power-2's stages kept on their content: views, the whole sign-off with
       ``--record`` and the own checks; SIGNOFF PASS, every own check passing, 16.87 mW
     - +0.326 (sign-off, slow, ``func``, ``cell_ready``)
     - 0.00
     - +0.111 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 1.19e6
     - ``power-3.rst``
   * - power-3-clean
     - 85b735a (flow 3440950, views 166a178)
     - every stage built from an empty ``build/`` (``make handoff`` at f2d862b), then ``make signoff`` at 166a178;
       netlist, DEF and views equal to power-3's; SIGNOFF PASS, every own check passing
     - +0.326 (sign-off)
     - 0.00
     - +0.111 (sign-off)
     - 0
     - 0 (main and extra rules)
     - 1.19e6
     - ``power-3.rst``
   * - cts-latency
     - 85b735a (flows 88c0d98 and 844fbe3)
     - clock tree stage on release 1.1's placement; tree A also routed and extracted
     - +0.17 (flow, clock tree stage, tree A)
     - 0.00
     - +0.10 (flow)
     - 0 (tree A)
     - not run
     - not recorded
     - ``cts-latency.rst``
   * - latency-1
     - 85b735a (flow 88c0d98, tree and ECO round of 3abf435)
     - ECO round and GDS, ``signoff --only`` without DRC, LVS and the benches; ``clocks`` failed on clock slew
       (166 ps); 13.97 mW
     - +0.812 (sign-off, slow, ``func``, ``cell_ready``)
     - 0.00
     - +0.107 (sign-off, fast)
     - 0
     - not run
     - 1.16e6
     - ``latency-1.rst``
   * - latency-2
     - 85b735a (flow 753b1c5)
     - every stage from an empty ``build/``, hand-off views, ``signoff --only`` as latency-1; ``clocks`` failed on clock
       slew (161 ps); 14.28 mW
     - +0.922 (sign-off, ``cell_ready``)
     - 0.00
     - +0.107 (sign-off, fast)
     - 0
     - not run
     - 1.16e6
     - ``latency-2.rst``
   * - latency-3
     - 85b735a (flow ef8a221)
     - stages from the clock tree on (synthesis and placement of latency-2), hand-off views, ``signoff --only`` as
       latency-2 with ``rebuilt`` passing; ``clocks`` failed on clock slew (160 ps); 14.38 mW
     - +0.662 (sign-off, slow, ``func``)
     - 0.00
     - +0.108 (sign-off, fast)
     - 0
     - not run
     - 1.16e6
     - ``latency-3.rst``
   * - latency-4
     - 85b735a (flow 7e62e91, ``make signoff`` at d886a60)
     - every stage from an empty ``build/``, ECO round, views, whole sign-off: SIGNOFF PASS, own checks pass;
       14.32 mW; ECO round 40 cells and 118 nets
     - +0.711 (sign-off, slow, ``func``)
     - 0.00
     - +0.107 (sign-off, fast)
     - 0
     - 0
     - 1.16e6
     - ``latency-4.rst``
   * - metal-1
     - c179a50's patch on 85b735a (base 748b054, ``make signoff`` at 574947f)
     - release 1.2's database rebuilt from an empty ``build/`` and equal to it, the metal-only patch (13
       reconnections, 18 nets routed again, no cell changed), views, whole sign-off: SIGNOFF PASS with ``frozen``,
       own checks pass; 14.32 mW
     - +0.713 (sign-off, slow, ``func``)
     - 0.00
     - +0.107 (sign-off, fast)
     - 0
     - 0
     - 1.16e6
     - ``metal-1.rst``
   * - mend-1
     - 276f20b (flow from an empty ``build/``, ``make signoff`` at 6bfc974)
     - every stage from synthesis, ECO round, views, whole sign-off: SIGNOFF PASS, own checks pass; 14.64 mW
     - +0.890 (sign-off, slow, ``func``)
     - 0.00
     - +0.100 (sign-off, fast)
     - 0
     - 0
     - 1.16e6
     - ``mend-1.rst``
   * - mend-2
     - 6a990d4 (every stage built again from synthesis, ``make signoff`` at 5dea305)
     - every stage from synthesis, ECO round, views, whole sign-off: SIGNOFF PASS, own checks pass; 14.53 mW
     - +0.566 (sign-off, slow, ``func``)
     - 0.00
     - +0.089 (sign-off, fast)
     - 0
     - 0
     - 1.16e6
     - ``mend-2.rst``
   * - mend-3
     - c43ddcc (every stage built again from synthesis, ``make signoff`` at c06e050)
     - every stage from synthesis, ECO round, views, whole sign-off: SIGNOFF PASS, own checks pass; 14.63 mW
     - +0.795 (sign-off, slow, ``func``)
     - 0.00
     - +0.102 (sign-off, fast)
     - 0
     - 0
     - 1.16e6
     - ``mend-3.rst``
   * - antenna-1
     - c43ddcc (global routing onwards built again with the SRAM antenna diodes of de0d90d, ``make signoff`` at 1c53c1c)
     - global routing onwards, ECO round, views, whole sign-off: SIGNOFF PASS, own checks pass, strict antenna check
       of the GDS passes (2 gates at 200.3, none over 220; release 1.6's GDS fails at 240.5); 14.64 mW
     - +0.647 (sign-off, slow, ``func``)
     - 0.00
     - +0.101 (sign-off, fast)
     - 0
     - 0
     - 1.17e6
     - ``antenna-1.rst``

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - acfc90c
     - PASS, 10 of 10 bench runs bit-exact; busy_cycles_2k 8,508; lines 98.4%, branches 96.8%; mutants 29 of 30
       and 15 of 20 in control logic
   * - ``signoff run`` (whole, on eco-1)
     - 2c1ad55
     - OPEN, rtl open; bench 10 of 10 and gatesim 20 of 20 on the synthesized and final netlists; busy_cycles_2k
       8,508; lines 98.4%, branches 96.8%; mutants 29 of 30 and 15 of 20 in control logic
   * - ``signoff run`` (whole, on eco-3)
     - c795365
     - PASS; bench 12 of 12 and gatesim 24 of 24 items; busy_cycles_2k 8,507; lines 98.6%, branches 97.3%;
       mutants 30 of 30 and 17 of 20 in control logic
   * - ``make signoff`` and ``signoff run --release`` (release 1.0)
     - f0a1504
     - both PASS on eco-3's database; the release run matched every recorded figure and left out the kit's extra DRC
       rules, which ``make signoff`` ran
   * - ``scripts/run_entries.sh 8``
     - 419cd75
     - busy_cycles_2k 13,153 (limit 20,318 at 8 entries)
   * - ``scripts/run_bench.sh`` at 32 entries, workload
     - 419cd75
     - busy_cycles_2k 7,752
   * - ``scripts/run_entries.sh 8 32`` (the bench holds each figure exactly)
     - 82b0581
     - busy_cycles_2k 13,152 at 8 entries (limit 20,318) and 7,751 at 32
   * - ``make mutants`` on release 1.3's RTL (gates' test pin on ``scan_en``)
     - cc2ff6d
     - PASS: lock, design, bench 16 of 16 (busy_cycles_2k 8,507), coverage (lines 98.6%), mutants 27 of 30 (bar 26)
       and 16 of 20 in control logic (bar 14); 9 and 26 proved equivalent by the tool, 18 set aside
   * - ``make entries entries-bad`` on release 1.3's RTL
     - cc2ff6d
     - busy_cycles_2k 13,152 at 8 entries and 7,751 at 32; the 8-entry build fails a limit of 10,000, as it must
   * - ``make mutant-proofs`` on release 1.3's RTL
     - cc2ff6d
     - every proof passes (6 minutes) and every changed design fails at its check
   * - ``make mutants`` on release 1.4's RTL (the three mends)
     - 276f20b
     - PASS: lock, design, bench 16 of 16 (busy_cycles_2k 8,507), coverage (lines 98.5%, branches 96.0%), mutants
       27 of 30 and 16 of 20 in control logic; 10 and 26 proved equivalent by the tool, 18 set aside
   * - ``make entries`` on release 1.4's RTL
     - 276f20b
     - busy_cycles_2k 13,152 at 8 entries and 7,751 at 32
   * - ``make mutant-proofs`` on release 1.4's RTL
     - 276f20b
     - every proof passes and every changed design fails at its check
   * - ``make bench-cases`` on release 1.4's RTL
     - 276f20b
     - framecut, wideguard and narrowguard pass at one sample every 6 cycles; on release 1.3's RTL each fails
       (framecut: cells of ``l = 4`` after the last case symbol; wideguard: T -16 against 0; narrowguard: T -10
       against 4), and with the new assertion added, ``ahb`` and ``resets`` fail on it
   * - ``make mutants`` on the RTL that skips a window whose point has passed
     - 6a990d4
     - PASS: lock, design, bench 16 of 16 (busy_cycles_2k 8,507), coverage (lines 98.5%, branches 96.0%), mutants
       27 of 30 and 16 of 20 in control logic; 18 set aside; survivors 7, 13, 15, 90, 96, 101 and 109, the same
       draw as at 276f20b
   * - ``make entries bench-cases-8``
     - 6a990d4
     - busy_cycles_2k 13,152 at 8 entries and 7,751 at 32; on the 8-entry build ``size8k`` passes (8K busy 60,746)
       and ``latemove`` passes in ``stalls`` at 13363/1820 and 14273/1944 cycles a sample, with window 6 of the
       second frame skipped. On release 1.4's RTL (7be18ac's ``rtl/``) ``size8k`` passes and ``latemove`` fails at
       both paces with a pilot mismatch at that window (pilot 0 i=f814 q=1c51 at the first pace and i=197f q=0e97
       at the second, against i=e7fb q=eec0)
   * - ``make mutant-proofs``
     - 6a990d4
     - every proof passes and every changed design fails at its check
   * - ``scripts/count_cells.sh`` at 8, 16 and 32 entries
     - 6a990d4
     - 49,120, 52,900 and 59,818 cells (``fep_capture`` 1,127 at 16); the plan's table (Cell count and throughput)
   * - ``make mutants`` on the RTL that judges a held window at the latest point a move can give
     - c43ddcc
     - PASS: lock, design, bench 16 of 16 (busy_cycles_2k 8,507), coverage (lines 98.5%, branches 96.0%), mutants
       27 of 30 and 16 of 20 in control logic; 18 set aside; survivors 7, 13, 15, 90, 96, 101 and 109, the same
       draw as at 6a990d4
   * - ``make entries bench-cases-8``
     - c43ddcc
     - busy_cycles_2k 13,152 at 8 entries and 7,751 at 32; ``size8k`` and ``latemove`` at both paces pass
   * - ``make bench-cases``
     - 6438987
     - framecut, wideguard, narrowguard, ``workload`` (busy_cycles_2k 8,507) and ``heldmove`` in ``timing`` at
       20544/5000 and 20545/5000 cycles a sample pass. On release 1.5's RTL (41d0b11's ``rtl/``) ``heldmove`` fails
       at both paces, since window 12 is skipped: at the first pace the cells of the second frame's ``l = 0`` come
       where the first frame's window 12 belongs (clk cycle 187,133), at the second pace the third frame's
       (clk cycle 323,362)
   * - ``make mutant-proofs``
     - c43ddcc
     - every proof passes and every changed design fails at its check
   * - ``scripts/count_cells.sh`` at 8, 16 and 32 entries
     - c43ddcc
     - 48,856, 53,014 and 59,879 cells (``fep_capture`` 1,147 at 16); the plan's table (Cell count and throughput)

Surviving mutants
-----------------

The sign-off mutant check on eco-2 (commit 3b98ac5) caught 30 of 30 mutants over all modules and 16 of 20 in control
logic, with mutant 106 set aside by the tool's own rule. Its four survivors are answered as below. The tool's proof
gives up on each after about a minute, so it still lists 95, 101 and 107. Mutants 4, 94 and 100, which survived at
acfc90c, are not among the survivors of this draw. The bench now holds the exact BIST length and the exact busy
cycles for each entry count, which the earlier analysis named for 94 and 100.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 95, 107
     - ``fep_fft_seq.sv``: a second-stage record slot always taken as free
     - Proved to change no output by ``tests/mutants/fft_seq_equiv.sh`` (``make mutant-proofs``, in CI).
       ``record_free`` is read only where a trigger would issue with both records active, and PDR (ABC) shows that
       this never happens after reset, on the sequencer with the operand file, butterfly and multipliers cut out and
       operand readiness, twiddle fill and stream end free in every cycle. Cover checks reach both records active
       and a trigger beside an active record, so the proof is not vacuous.
   * - 101
     - ``fep_fft_seq.sv``: the twiddle set marked as fetching at every set lookup
     - Proved by the same script: induction shows the original and the mutant keep every register and output equal,
       with the set state compared under FETCH at index 2 taken as FREE (6,978 equal signals). Only the lookup of
       index 1 writes anything new, and at index 2 both states start the same lookup.
   * - 104
     - ``fep_capture.sv``: moves of an earlier frame not marked stale
     - Caught by ``stalls`` since 074767b: a 4K frame, then a 2K frame whose first four windows are skipped, with the
       4K frame's last move arriving after the 2K restart and the 2K frame's own move meeting the next window's
       opening. The mutant moves window 6 and fails on its pilots. The case rests on a one-cycle latency of the pilot
       unit measured on this RTL; if that changes, the run still passes but no longer catches the mutant.

Both proofs are seen to fail with ``--bad``, on a sequencer whose records never retire and on a mutation that does
change behaviour. The mutant check at 074767b, run alone with four jobs, caught 30 of 30 and 17 of 20 in control
logic, with lines at 98.6% and branches at 97.3%, all twelve runs passing and ``busy_cycles_2k`` 8,507.

Release 1.1 mutants
~~~~~~~~~~~~~~~~~~~

The clock gates changed the RTL, so the draw changed too. The sign-off mutant check on the gated RTL (85b735a, six
jobs) caught 27 of 30 over all modules, with 3 more proved equivalent by the tool, and 16 of 20 in control logic (90%
and 80% against bars of 85% and 70%). Lines were at 98.6% and branches at 96.2% (871 of 905; sign-off's ``coverage`` in run power-3 on the
same RTL and bench; 96.7% stood here before and was not a measured figure), with all twelve runs passing and
``busy_cycles_2k`` at 8,507. Seven mutants survived. The tool's proof gives up on each after about a minute.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 96, 109
     - ``fep_fft_seq.sv``: a second-stage record slot always taken as free (95 and 107 of release 1.0's draw)
     - Proved to change no output by ``tests/mutants/fft_seq_equiv.sh``, as before. The proofs now hold the
       sequencer's clock gates open, which changes no register because every gated group keeps its load condition.
   * - 101
     - ``fep_fft_seq.sv``: the twiddle set marked as fetching at every set lookup
     - Proved by the same script (8,260 equal signals).
   * - 13
     - ``fep_twiddle.sv``: a bit of the twiddle gate's hold counter stuck at 1, so the gate stays open longer
     - Proved by ``tests/mutants/gate_mutant_equiv.sh`` (``make mutant-proofs``) with ``scan_mode`` held steady:
       PDR shows the twiddle unit and its mutant give equal outputs and macro pins from a reset at power-up, with
       the gate modelled as the kit's latch cell. With ``scan_mode`` free the proof fails, because a pulse before the
       table's first read loads the macro's power-up output into the read register and only the mutant's open
       gate passes it on, so the mutant does change an output in test mode. Its bad run (a hold of 2) fails.
   * - 15, 90
     - ``fep_opfile.sv``: an operand entry's write condition stuck at 1, so the entry loads whenever its gate opens
     - Proved by the same script in functional mode (``scan_mode`` at 0), in two parts. k-induction (depth 4) shows
       the operand file and its mutant equal while every gate opens only for a write of its entry in the next
       cycle. A second k-induction (depth 16) proves that rule on the sequencer, whose ports the script checks.
       With ``scan_mode`` at 1 the mutant loads an entry that was not written. The bad runs (the mutant's gate held
       open, and a gate mask that takes the second lane of a one-lane load) fail.
   * - 18
     - ``fep_sram_2048x64.sv``: the deinterleaver macro's access flag stuck at 1, so its read register loads in
       every cycle as in release 1.0
     - Proved by the same script from the read register's first load on: PDR shows equal read data after it.
       Before the first load the two designs show different power-up values, and that no consumer samples this
       value (the cell output loads only on ``cell_wvalid``, the BIST compares only under ``check2``) is argued, not
       proved. The bad run (the flag stuck at 0) fails.

Release 1.3 moves the gates' test pin to ``scan_en``, so its RTL gives a new draw (``make mutants`` at cc2ff6d, six
jobs, 9 minutes). Sign-off caught 27 of 30 over all modules and 16 of 20 in control logic, proved 9 and 26 equivalent
and set aside 18, which its own analysis shows only while a gate's test pin is high, with ``scan_en`` held at 0.
The survivors are answered as follows, all by ``make mutant-proofs`` on release 1.3's RTL. The proofs are release
1.2's scripts with ``eco/mutant_proofs.patch`` applied to a copy (``make eco-tests``), so ``tests/mutants`` stays as
released.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer in release 1.3
   * - 96, 109, 101
     - Proved as before by ``fft_seq_equiv.sh``; only the file paths changed.
   * - 13
     - Proved with ``scan_en`` held steady, where release 1.2 held ``scan_mode``. With ``scan_en`` free, PDR finds a
       pulse before the table's first read and ``tw_equal`` fails while ``rdata_equal`` holds, so the condition is
       still needed. Sign-off's own analysis timed out on it.
   * - 15, 90
     - Proved with ``scan_en`` tied low, where release 1.2 tied ``scan_mode``, with ``gate_written`` on the
       sequencer as before. With ``scan_en`` free the proof of 15 fails at ``g_entry[10].entry_equal``.
   * - 6 (new)
     - ``fep_sram_256x48.sv``: the pilot table's ``men`` stuck at 1 in ``men | bist_men``, so its read register
       loads at every edge. Proved for the 256x48 wrapper from the read register's first load on, with ``scan_en``
       free. Sign-off's analysis timed out on it. The power-up value before the first load is argued, as for 18.
   * - 18
     - Set aside by sign-off, and its proof for the 2048x64 wrapper is kept beside that of 6 (design review R64).

Every proof fails on its changed design: the twiddle hold of 2, the mutants' gates held open, a gate mask taking
the second lane, and each read register's access flag stuck at 0.

Release 1.4's mends change ``fep_ahb``, ``fep_capture`` and ``fep_pilot``, so the draw changes again (``make mutants``
at 276f20b, three jobs, 17 minutes). Sign-off caught 27 of 30 over all modules and 16 of 20 in control logic,
proved 10 and 26 equivalent and set aside 18. The survivors are release 1.3's: the pilot table's read-register
mutant, 6 there, is 7 in this draw, and 96, 109, 101, 13, 15 and 90 keep their numbers and their changes.
``make mutant-proofs`` proves them as before, now on ``rtl/`` and ``tests/mutants`` themselves.

