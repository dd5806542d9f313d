mend-2: the run that signs release 1.5 off
==========================================

Release 1.5 mends one fault of release 1.4 in capture (design review R77): a window moved earlier whose half is
released after its moved point and before its unmoved point opened at once, one or two samples late, with ``T`` of
the moved point. The window is now skipped, and the grid goes on from its unmoved point (plan, Timing loop).
Release 1.4 has no spare cells, so release 1.5 is a new layout from synthesis with the flow and floorplan of
releases 1.2 to 1.4.

``make eco-gds`` in /work/main built every stage from synthesis on eight threads with the RTL of 6a990d4 (12:13 to
13:46, 1 h 33 min, with the mutant, proof, entry, bench and cell-count runs sharing the machine). Later commits
change no stage input, so ``make signoff`` at 5dea305, in a clean checkout sharing that ``build/``, kept every stage
on its content hash ("inputs unchanged" from synthesis to ``eco-gds``), rebuilt and checked the views, and ran the
whole sign-off with ``--record`` and the project's own checks. 5dea305 adds to 3186172 only the hand-off views of
this run's database and its pictures.

.. image:: mend-2.png

Congestion map of the ECO round's final report, with no overflow on any layer:

.. image:: mend-2-congestion.png

Flow
----

=====================  ========  ===========================================================================
Stage                  Minutes   What it reported
=====================  ========  ===========================================================================
Synthesis, floorplan   3
Placement              12        global placement 7 minutes
Clock tree             6         158 delay buffers of the tree builder removed; 10 nets split and 3 buffers
                                 sized up for clock slew; 93 delay cells balance the branches; lead 1.523 ns
                                 slow, 0.621 ns fast (estimate); 1,289 hold buffers to 0.15 ns
Global route           8         no overflow (19.0% of capacity used); setup +0.451 ns, hold +0.150 ns
                                 (estimate); 107 hold buffers
Detailed route         26        no violation left after the sixth pass; 0 again after the antenna repair
Final report, GDS      7         setup +0.85 ns, hold +0.04 ns on the flow's extraction
ECO round              31        below
=====================  ========  ===========================================================================

Unlike mend-1, routing left setup met: the flow's extraction read +0.85 ns where global route had estimated
+0.451 ns.

ECO round
---------

The round sized one clock driver up for slew, added 34 buffers for 5 slew, 11 fanout and 20 capacitance violations
on the extracted wires (one cell resized), sized 3 cells up and swapped one gate's pins for setup (+0.361 to +0.615
ns against the round's margin of 0.65 ns, on the flow's extraction), added 11 hold buffers and then 22 buffers for
4 slew and 17 capacitance violations on their nets: 67 cells added, 5 resized and 266 nets routed again, with 16
antenna diodes in two rounds of antenna repair. Mend-1's round had 90 cells, 13 resized and 409 nets. The flow's
figures after it are +0.93 ns of setup and +0.08 ns of hold. One fanout figure stays over the Liberty's 8, on the
output of ``_226762_`` (9); sign-off's ``electrical`` reads 8 there (at most 8), with its note that antenna diodes
count as capacitance and not as fanout.

Result
------

Sign-off: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote the run's figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``,
``rebuilt`` (4 of 4), ``design``, ``placement``, ``size`` (63,414 cells, buffers and ties aside; 131,548
synthesized), ``structure``, ``antenna``, ``equiv``, ``grid``, ``bench`` (16 of 16), ``crossings``, ``parasitics``,
``electrical`` (19 of 19), ``slack`` (42 of 42), ``corners``, ``coverage`` (98.5% of lines, 96.0% of branches),
``rtl``, ``constrained``, ``clocks`` (16 of 16), ``exceptions``, ``sdc``, ``macros``, ``routing``, ``power``,
``lvs`` (12 of 12), ``ir``, ``gatesim`` (24 of 24), ``mutants`` (90% and 80%; 18 set aside, 7, 13, 15, 90, 96, 101
and 109 surviving), ``drc`` (862 rules of the main and extra decks, nothing found; density not checked) and
``goals`` (4 of 4: ``power_mw`` 14.53, ``busy_cycles_2k`` 8,507, die area). ``make signoff`` took 1 h 48 min
(13:55 to 15:43): 92 minutes of sign-off, most of it the kit's extra DRC rules, and 14 of own checks, with CI at
3186172 sharing the machine for its first 9 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 401 s
   pass setup/func/slow_1p08V_125C: 0.56552 ns (at least 0), u_fft.shape_q[2]$_DFF_P_/Q to u_fft.load_group_q[10]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.088891 ns (at least 0), u_ahb.ahb_readyout$_DFF_PN1_/Q to u_ahb.ahb_resp$_DFF_PN0_/SCD
   pass port_skew/func/slow_1p08V_125C/clk: 0.21007 ns (at most 0.5), u_mbist.start_q$_DFF_PN0_/CLK at 2.969, mean 2.759; 0 of 149 port registers over
   pass slew/func/typ_1p20V_25C: 133.95 ps (at most 150), u_capture.prev_gi[2]$_DFF_PN0_/CLK; 0 of 7166 pins over
   pass power_mw: 14.532 (at most 28)
   SIGNOFF PASS crozon_fep: 30 passed; not applicable: frozen, levels, faults, record

The first and last lines are sign-off's own output; the others are items of its report (``report.json``).

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.4% (target 53% within 3 points), macros, halos, pins on their edges,
  8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* capture test: 12 of 12 units, every gate closed in capture, at 256 capture edges; the database with every gate's
  test pin moved onto ``scan_mode`` (``scripts/capture_plant.tcl``, 67 gates) fails in every unit;
* capture timing: 67 gates and 7,166 scan flops; ``scan_en`` must fall 8.755 ns before a capture edge and stay low
  1.248 ns after it at the slow corner (3.481 and 0.802 ns fast); the planted database fails with 67 of 67 gates
  not reached by ``scan_en``;
* hold buffers: 1,423 cells, 23,237 um2, 2.005% of the cell area;
* clock arrivals: lead 1.364 ns at the slow corner and 0.584 ns at the fast one; 68 branch means within 0.262 ns
  (slow) and 0.108 ns (fast).

Against release 1.4
-------------------

``cell_ready``'s figure is from an OpenSTA session of our own on sign-off's database, parasitics, Liberty files and
SDC at the slow corner, with 5% derate (``cell_ready`` to ``u_cellout.cell_q[11]``).

============================================  ===========================  ===========================
Figure                                        mend-1 (release 1.4)         mend-2 (release 1.5)
============================================  ===========================  ===========================
Worst setup, ``func`` slow                    +0.890 ns                    +0.566 ns
``cell_ready`` setup, slow                    +1.088 ns                    +0.848 ns
Worst hold, both modes, every corner          +0.100 ns                    +0.089 ns
Port skew ``clk``, slow / typical / fast      0.481 / 0.309 / 0.221 ns     0.210 / 0.139 / 0.109 ns
Mean ``clk`` arrival at the registers, slow   2.683 ns                     2.759 ns
Clock slew, typical                           117 ps                       134 ps
Lead of the registers over the SRAMs          1.253 / 0.529 ns             1.364 / 0.584 ns
Power on the 2K workload                      14.64 mW                     14.53 mW
Cells (buffers and ties aside)                62,970                       63,414
Cell area                                     1.157e6 um2                  1.161e6 um2
Hold buffers                                  1,385, 1.957%                1,423, 2.005%
IR drop, VDD / VSS                            0.042% / 0.031%              0.036% / 0.035%
``busy_cycles_2k``                            8,507                        8,507
============================================  ===========================  ===========================

The worst setup path moved from one FFT sequencer path to another (``u_fft.shape_q[2]`` to
``u_fft.load_group_q[10]``) and lost 0.32 ns. The flow's own extraction after the ECO round read +0.93 ns, with
``cell_ready`` worst; the difference on the sequencer path has not been traced. Port skew and the SRAM lead, both
close to their bars in mend-1, have margin again: the latest ``clk`` port register is now the BIST start register,
0.21 ns after the mean. Neither was a target of this run; the flow and its hooks are those of mend-1.

Release run
-----------

a776d28 adds to 5dea305 only this run's record (``runs/signoff.csv``, written by ``--record``), this record and
documents. In a clean checkout of it sharing this ``build/``, ``signoff run signoff/crozon_fep.toml --release`` gave
SIGNOFF PASS, 31 checks passed with ``lock`` and ``record`` among them, in 50 minutes (15:45 to 16:35), with CI at
a776d28 sharing the machine for its first 22 minutes. Like the earlier release runs, it leaves out the kit's extra DRC
rules for a block of over 10,000 cells, which ``make signoff`` ran and passed.

Tests of the mend
-----------------

``make bench-cases-8`` runs, on the 8-entry build of ``make entries``, ``size8k`` (which holds the 8K busy time of
60,746 cycles that the paces rest on) and the case ``latemove`` in the ``stalls`` test at 13363/1820 and 14273/1944
cycles a sample. The case's notes give the timing: the release of window 4's half in the second frame comes one
sample after window 6's moved point at the first pace and two samples after it at the second, while window 6 takes
a move of -2 measured on window 4. On 6a990d4 both runs pass with window 6 skipped. On release 1.4's RTL (7be18ac's
``rtl/``) ``size8k`` passes and both ``latemove`` runs fail with a pilot mismatch at window 6 of the second frame
(pilot 0 i=f814 q=1c51 at the first pace and i=197f q=0e97 at the second, against i=e7fb q=eec0).

The paces were found by running a copy of the bench with a print of capture's points and releases added (not in
the repository). It showed window 6's move becoming applicable with ``remain`` at 1 at the first pace and at 0,
its unmoved point, at the second, and at a pace of 13826/1883 with ``remain`` at 2, its moved point, where the
window opens there. ``stalls`` was the only existing test that
accepts a skipped window; its second part, ``staleframes``, passes only at one sample every 4.95 cycles or slower
at 16 entries and 7.25 or slower at 8, and a 2K window meets its half's release only near 4.1 cycles a sample at
16 entries, so the case is an 8K one on the 8-entry build, where that pace is near 7.34.

The model's capture test ``test_restart_after_the_unmoved_point_skips_the_window`` fails on release 1.4's model,
which opened no later window in the frame, and passes on 6a990d4. The RTL's path for a restart after a window's
unmoved point is read, not simulated: the cases keep register writes away from window points.

Not checked
-----------

* The late-restart path of the mend in the RTL (above).
* The case rests on the chain's 8K busy time at 8 entries and on the bench's pace accumulator. If either changes,
  ``latemove`` can pass without its release falling between the window's points; ``size8k`` in the same target
  holds the busy time, not the release cycle.
* DRC did not check density, and the GDS has no fill.
* The ECO round's size has no target of this release; release 1.2's targets of 30 cells and 200 nets are not met
  (67 cells and 5 resized, 266 nets).
