mend-1: the run that signs release 1.4 off
==========================================

Release 1.4 mends three faults of release 1.3 in the RTL (design review R70 to R72): the frame end after a lowered
``FRAME.LF``, the timing loop's range, and the order of the bus slave's write data and request. Release 1.3's
change, every clock gate's test pin on ``scan_en``, is in ``rtl/`` itself. Release 1.3's layout was a metal-only
ECO on release 1.2's database, which has no spare cells, so release 1.4 is a new layout from synthesis with the
flow and floorplan of release 1.2.

``make eco-gds`` in /work/main built every stage from an empty ``build/`` on eight threads with the RTL of 276f20b
(05:44 to 07:29, 1 h 45 min, with the mutant, proof, entry and bench runs sharing the machine at first). Later
commits change no stage input, so ``make signoff`` at 6bfc974, in a clean checkout sharing that ``build/``, kept
every stage on its content hash ("inputs unchanged" from synthesis to ``eco-gds``), rebuilt and checked the views,
and ran the whole sign-off with ``--record`` and the project's own checks. 6bfc974 adds to 7b9c469 only the
hand-off views of this run's database and its pictures.

.. image:: mend-1.png

Congestion map of the ECO round's final report, with no overflow on any layer:

.. image:: mend-1-congestion.png

Flow
----

=====================  ========  ===========================================================================
Stage                  Minutes   What it reported
=====================  ========  ===========================================================================
Synthesis, floorplan   3         130,668 cells with buffers
Placement              15        global placement 9 minutes
Clock tree             8         142 delay buffers of the tree builder removed; 12 nets split and 6 buffers
                                 sized up for clock slew; 104 delay cells balance the branches; lead 1.453 ns
                                 slow, 0.591 ns fast (estimate); 1,248 hold buffers to 0.15 ns
Global route           9         no overflow (18.9% of capacity used); setup +0.480 ns, hold +0.132 ns
                                 (estimate); 104 hold buffers, on the bus slave's holding registers
Detailed route         30        no violation left after the third pass
Final report, GDS      7         setup -1.042 ns, hold -0.081 ns on the flow's extraction
ECO round              17        below
=====================  ========  ===========================================================================

The routed setup miss is on the operand file's write path from ``u_fft.tag_r4_q[5]`` to
``u_fft.u_opfile.g_entry[6].value_q[1]``: four size-1 gates on it (``nor3_1``, ``o21ai_1``, ``a22oi_1``) drive 60 to
80 fF of routed wire with about 1 ns of slew, where the global-route estimate had left +0.48 ns. The operand file's
read and write trees are where the plan expected critical paths and congestion to meet.

ECO round
---------

The round sized one clock driver up for slew, added 39 buffers for 3 slew, 14 fanout and 24 capacitance violations
on the extracted wires, sized 12 cells up for setup (-1.042 to +0.721 ns on the flow's extraction, with its 0.65 ns
margin), added 33 hold buffers and then 18 buffers for capacitance on their nets: 90 cells added, 13 resized and
409 nets routed again, with 23 antenna diodes. Latency-4's round had 40 cells and 118 nets. The flow's figures
after it are +0.890 ns of setup and +0.100 ns of hold. One fanout figure stays over the Liberty's 8, on the net of
``place33198`` (3 loads and 8 antenna diodes); sign-off counts diodes as capacitance, not as fanout.

Result
------

Sign-off: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote the run's figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``,
``rebuilt`` (4 of 4), ``design``, ``size`` (62,970 cells, buffers and ties aside; 130,660 synthesized),
``structure``, ``antenna``, ``placement``, ``grid``, ``crossings``, ``parasitics``, ``bench`` (16 of 16),
``electrical`` (19 of 19), ``equiv``, ``slack`` (42 of 42), ``corners``, ``rtl``, ``coverage`` (98.5% of lines,
96.0% of branches), ``constrained``, ``clocks`` (16 of 16), ``exceptions``, ``sdc``, ``routing``, ``power``,
``macros``, ``ir``, ``lvs`` (12 of 12), ``gatesim`` (24 of 24), ``mutants`` (93% and 80%), ``drc`` (862 rules of the
main and extra decks, nothing found; density not checked) and ``goals`` (4 of 4: ``power_mw`` 14.64,
``busy_cycles_2k`` 8,507, die area). ``make signoff`` took 1 h 47 min (07:36 to 09:23): 90 minutes of sign-off,
most of it the kit's extra DRC rules, and 16 of own checks, with CI sharing the machine for its first 23 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 764 s
   pass setup/func/slow_1p08V_125C: 0.88969 ns (at least 0), u_fft.first_group_q[1]$_DFF_PN0_/Q to u_fft.first_group_q[10]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.099902 ns (at least 0), u_fft.u_opfile.g_entry[4].value_q[5]$_DFF_P_/Q to u_symbuf.g_port[2].din_q[5]$_DFF_P_/SCD
   pass port_skew/func/slow_1p08V_125C/clk: 0.48058 ns (at most 0.5), u_capture.in_i[0]$_DFF_P_/CLK at 3.163, mean 2.683; 0 of 149 port registers over
   pass slew/func/typ_1p20V_25C: 117.44 ps (at most 150), u_capture.desc_mem[28]$_DFF_PN0_/CLK; 0 of 7166 pins over
   pass total: 14.64 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS crozon_fep: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.4% (target 53% within 3 points), macros, halos, pins on their edges,
  8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* capture test: 12 of 12 units, every gate closed in capture, at 256 capture edges; the database with every gate's
  test pin moved onto ``scan_mode`` (``scripts/capture_plant.tcl``, 67 gates) fails in every unit;
* capture timing: 67 gates and 7,166 scan flops; ``scan_en`` must fall 9.201 ns before a capture edge and stay low
  1.156 ns after it at the slow corner (3.495 and 0.765 ns fast); the planted database fails with 67 of 67 gates
  not reached by ``scan_en``;
* hold buffers: 1,385 cells, 22,617 um2, 1.957% of the cell area;
* clock arrivals: lead 1.253 ns at the slow corner and 0.529 ns at the fast one; 68 branch means within 0.179 ns
  (slow) and 0.146 ns (fast).

Release run
-----------

7be18ac adds to 6bfc974 only this run's record (``runs/signoff.csv``), this record and documents. In a clean checkout
of it sharing this ``build/``, ``signoff run signoff/crozon_fep.toml --release`` gave SIGNOFF PASS, 31 checks passed
with ``lock`` and ``record`` among them, in 44 minutes (09:29 to 10:14). Like the earlier release runs, it leaves out
the kit's extra DRC rules for a block of over 10,000 cells, which ``make signoff`` ran and passed.

Against release 1.3
-------------------

Release 1.3's figures are metal-1's, which differ from latency-4's by 0.01 ns or less. ``cell_ready``'s figure is from
an OpenSTA session of our own on sign-off's database, parasitics, Liberty files and SDC at the slow corner, with 5%
derate (``cell_ready`` to ``u_cellout.cell_q[5]``).

============================================  ===========================  ===========================
Figure                                        metal-1 (release 1.3)        mend-1 (release 1.4)
============================================  ===========================  ===========================
Worst setup, ``func`` slow                    +0.713 ns                    +0.890 ns
``cell_ready`` setup, slow                    +1.006 ns                    +1.088 ns
Worst hold, both modes, every corner          +0.107 ns                    +0.100 ns
Port skew ``clk``, slow / typical / fast      0.111 / 0.070 / 0.059 ns     0.481 / 0.309 / 0.221 ns
Mean ``clk`` arrival at the registers, slow   2.812 ns                     2.683 ns
Clock slew, typical                           129 ps                       117 ps
Lead of the registers over the SRAMs          1.398 / 0.600 ns             1.253 / 0.529 ns
Power on the 2K workload                      14.32 mW                     14.64 mW
Cells (buffers and ties aside)                63,526                       62,970
Cell area                                     1.164e6 um2                  1.157e6 um2
Hold buffers                                  1,383, 1.941%                1,385, 1.957%
IR drop, VDD / VSS                            0.036% (VSS)                 0.042% / 0.031%
``busy_cycles_2k``                            8,507                        8,507
============================================  ===========================  ===========================

Port skew at the ``clk`` port registers is the figure that moved most. Sign-off's latest port register is
``u_capture.in_i[0]``, one of the sample port's input registers by the west pins, clocked 0.48 ns after the mean.
Its clock passes the register tree's root delay cell (``clkbuf_regs_0_clk_balance1``, 0.61 ns, which levels the free
tree with the gated branches) and then two buffers that the tree hook split off one leaf net for slew
(``clkbuf_5_6__f_clk_regs_span10`` and ``_span31``, 0.41 ns together). The figure is within the bar of 0.5 ns, and
the plan's lead of 1.25 ns at the slow corner is met by 0.003 ns. Neither was a target of this run, and no run has
tried to widen them.

Tests of the mends
------------------

``make bench-cases`` replays the three new cases with the unchanged testbench, at one sample every 6 ``clk``
cycles. On release 1.3's RTL (d7d4e92's ``rtl/`` with ``eco/scan_en_test_pin.patch``) each failed; on 276f20b each
passes:

=============  ===========  ================================================================================
Case           Test         On release 1.3's RTL
=============  ===========  ================================================================================
framecut       ``frames``   cells of ``l = 4`` arrived after every case symbol was sent; SYMBOL read 6, not 3
wideguard      ``timing``   pilot mismatch from ``l = 10`` on, 9,992 cell mismatches; TIMING read -16, not 0
narrowguard    ``timing``   pilot mismatch from ``l = 10`` on, 6,359 cell mismatches; TIMING read -10, not 4
=============  ===========  ================================================================================

The assertion that the bus slave's request never rises in a cycle in which a holding register loads, added alone to
release 1.3's ``fep_ahb``, fails in the ``ahb`` and ``resets`` runs (``Assertion failed in
crozon_fep_tb.dut.u_ahb``); on 276f20b it holds in every RTL bench run. Each case's generator also checks
its own property on the model's result and fails on release 1.3's model where the model was at fault (wideguard:
the last window opens 142 samples early, T -14; narrowguard: window ``l = 12`` opens 18 samples before the useful
part, T -6, cells at -27.3 dB). The model tests of the loop (``tests/model/test_timing.py`` and
``test_timing_window.py``) fail 6 of 8 on release 1.3's model.

The mutant draw of the new RTL and its survivors are in the runs table (Function runs). In this run's own mutant
check, sign-off set 7 and 18 aside and caught 28 of 30; in ``make mutants`` at 276f20b it set aside 18 alone, and
7 survived. Both are proved by ``make mutant-proofs``.

Not checked
-----------

* The race that the bus slave's request order closes, between the two reset nets of a fabric reset, is not seen in
  zero-delay simulation or by STA; the assertion holds only the order of the loads and the request.
* DRC did not check density, and the GDS has no fill.
* The ECO round's size has no target of this release; release 1.2's targets of 30 cells and 200 nets are not met
  (90 cells and 13 resized, 409 nets).
