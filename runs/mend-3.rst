mend-3: the run that signs release 1.6 off
==========================================

Release 1.6 mends a second fault of the same cause in capture (design review R78). A window moved later whose half
was released between its unmoved and its moved point was skipped. A move was applied only while the half was free,
so the window was judged at its unmoved point and found held, though the interface has the half free by the moved
point when that point lies more than 45 cycles after the last pilot of the half's symbol. While the half is held,
capture now judges the window two samples after its unmoved point, the latest point that a move can give, and
every skip lets the grid go on from the unmoved point (plan, Timing loop). Release 1.5 has no spare cells, so release
1.6 is a new layout from synthesis with the flow and floorplan of releases 1.2 to 1.5.

``make eco-gds`` in /work/main built every stage from synthesis on eight threads with the RTL of c43ddcc (18:34 to
20:33, 1 h 59 min, with the bench, mutant, proof, entry, cell-count and case runs sharing the machine). Later commits
change no stage input, so ``make signoff`` at c06e050, in a clean checkout sharing that ``build/``, kept every stage
on its content hash ("inputs unchanged" from synthesis to ``eco-gds``), rebuilt and checked the views, and ran the
whole sign-off with ``--record`` and the project's own checks. c06e050 adds to efcb670 only the hand-off views of
this run's database and its pictures.

.. image:: mend-3.png

Congestion map of the ECO round's final report, with no overflow on any layer:

.. image:: mend-3-congestion.png

Flow
----

=====================  ========  ===========================================================================
Stage                  Minutes   What it reported
=====================  ========  ===========================================================================
Synthesis, floorplan   3
Placement              15        global placement 8 minutes
Clock tree             7         156 delay buffers of the tree builder removed; 11 nets split and 6 buffers
                                 sized up for clock slew; 104 delay cells balance the branches; lead 1.484 ns
                                 slow, 0.566 ns fast (estimate); 1,258 hold buffers to 0.15 ns
Global route           8         no overflow (18.9% of capacity used); setup +0.507 ns, hold +0.069 ns
                                 (estimate); 108 hold buffers
Detailed route         38        no violation left after the fifth pass; 0 again after each of two antenna
                                 repairs (37 diodes)
Final report, GDS      9         setup +0.346 ns, hold -0.036 ns on the flow's extraction
ECO round              37        below, with its final report and GDS
=====================  ========  ===========================================================================

ECO round
---------

The round sized one clock driver up for slew, added 36 buffers for 12 slew, 7 fanout and 21 capacitance violations
on the extracted wires (one cell resized), sized 2 cells up for setup (7 endpoints under the round's margin of
0.65 ns, the worst then +0.816 ns on the flow's extraction), added 13 hold buffers and then 23 buffers for 4 slew and
19 capacitance violations on their nets: 72 cells added, 4 resized and 340 nets routed again, with 17 antenna diodes
in two rounds of antenna repair. Mend-2's round had 67 cells, 5 resized and 266 nets. The flow's figures after it
are +0.795 ns of setup and +0.102 ns of hold.

Result
------

Sign-off: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote the run's figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``,
``rebuilt`` (4 of 4), ``design``, ``size`` (63,070 cells, buffers and ties aside; 130,860 synthesized),
``structure``, ``antenna``, ``placement``, ``grid``, ``crossings``, ``equiv``, ``parasitics``, ``electrical`` (19 of
19), ``slack`` (42 of 42), ``corners``, ``coverage`` (98.5% of lines, 96.0% of branches), ``rtl``, ``bench`` (16 of
16), ``macros``, ``clocks`` (16 of 16), ``exceptions``, ``constrained``, ``sdc``, ``routing``, ``power``, ``ir``,
``lvs`` (12 of 12), ``gatesim`` (24 of 24), ``mutants`` (90% and 80%; 18 set aside, 7, 13, 15, 90, 96, 101 and 109
surviving), ``drc`` (862 rules of the main and extra decks, nothing found; density not checked) and ``goals`` (4 of
4: ``power_mw`` 14.63, ``busy_cycles_2k`` 8,507, die area). ``make signoff`` took 2 h (20:38 to 22:38): 96 minutes of
sign-off, most of it the kit's extra DRC rules, and 21 of own checks, with CI at c06e050 sharing the machine for its
first 24 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 982 s
   pass setup/func/slow_1p08V_125C: 0.79541 ns (at least 0), u_fft.slot_bits_q[0]$_DFF_P_/Q to u_fft.first_group_q[10]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.10181 ns (at least 0), u_fft.fft_wen[0]$_DFF_PN0_/Q to u_symbuf.macro_wen_q[2]$_DFF_PN0_/D
   pass port_skew/func/slow_1p08V_125C/clk: 0.13581 ns (at most 0.5), u_cellout.cell_valid$_DFF_PN0_/CLK at 2.572, mean 2.708; 0 of 149 port registers over
   pass slew/func/typ_1p20V_25C: 143.43 ps (at most 150), u_mbist.enabled2[0]$_DFF_PN0_/CLK; 0 of 7166 pins over
   pass power_mw: 14.628 (at most 28)
   SIGNOFF PASS crozon_fep: 30 passed; not applicable: frozen, levels, faults, record

The first and last lines are sign-off's own output; the others are items of its report (``report.json``).

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.4% (target 53% within 3 points), macros, halos, pins on their edges,
  8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* capture test: 12 of 12 units, every gate closed in capture, at 256 capture edges; the database with every gate's
  test pin moved onto ``scan_mode`` (``scripts/capture_plant.tcl``, 67 gates) fails in every unit;
* capture timing: 67 gates and 7,166 scan flops; ``scan_en`` must fall 9.189 ns before a capture edge and stay low
  1.346 ns after it at the slow corner (3.428 and 0.798 ns fast); the planted database fails with 67 of 67 gates
  not reached by ``scan_en``;
* hold buffers: 1,379 cells, 22,519 um2, 1.946% of the cell area;
* clock arrivals: lead 1.397 ns at the slow corner and 0.597 ns at the fast one; 68 branch means within 0.218 ns
  (slow) and 0.133 ns (fast).

Against release 1.5
-------------------

``cell_ready``'s figure is from an OpenSTA session of our own (in OpenROAD) on sign-off's database, parasitics,
Liberty files and SDC at the slow corner, with 5% derate (``cell_ready`` to ``u_cellout.cell_q[7]``).

============================================  ===========================  ===========================
Figure                                        mend-2 (release 1.5)         mend-3 (release 1.6)
============================================  ===========================  ===========================
Worst setup, ``func`` slow                    +0.566 ns                    +0.795 ns
``cell_ready`` setup, slow                    +0.848 ns                    +0.999 ns
Worst hold, both modes, every corner          +0.089 ns                    +0.102 ns
Port skew ``clk``, slow / typical / fast      0.210 / 0.139 / 0.109 ns     0.136 / 0.085 / 0.047 ns
Mean ``clk`` arrival at the registers, slow   2.759 ns                     2.708 ns
Clock slew, typical                           134 ps                       143 ps
Lead of the registers over the SRAMs          1.364 / 0.584 ns             1.397 / 0.597 ns
Power on the 2K workload                      14.53 mW                     14.63 mW
Cells (buffers and ties aside)                63,414                       63,070
Cell area                                     1.161e6 um2                  1.159e6 um2
Hold buffers                                  1,423, 2.005%                1,379, 1.946%
IR drop, VDD / VSS                            0.036% / 0.035%              0.036% / 0.036%
``scan_en`` fall before capture, slow         8.755 ns                     9.189 ns
``busy_cycles_2k``                            8,507                        8,507
============================================  ===========================  ===========================

The worst setup path is again on the FFT sequencer (``u_fft.slot_bits_q[0]`` to ``u_fft.first_group_q[10]``), and
this time sign-off's figure equals the flow's final one (+0.795 ns). The clock slew is 7 ps under its bar of 150 ps,
on a leaf of the BIST engine. The models' input windows are narrower than release 1.5's (``smp_valid`` hold 1.45 ns
against 1.01 at the slow corner), and a tester must lower ``scan_en`` 0.43 ns earlier before a capture edge; the
integration notes give both. None of these was a target of this run; the flow and its hooks are those of mend-2.

Release run
-----------

b18a0f6 adds to c06e050 only this run's record (``runs/signoff.csv``, written by ``--record``), this record and
documents. In a clean checkout of it sharing this ``build/``, ``signoff run signoff/crozon_fep.toml --release`` gave
SIGNOFF PASS, 31 checks passed with ``lock`` and ``record`` among them, in 60 minutes (22:40 to 23:40), with CI at
b18a0f6 sharing the machine for its first 26 minutes (CI passed in 1,553 s). Like the earlier release runs, it leaves
out the kit's extra DRC rules for a block of over 10,000 cells, which ``make signoff`` ran and passed.

CI of acb74f1 stopped ``make bench-cases-8`` after 1 s with "could not set OPERAND_ENTRIES": it had started
side by side with ``make entries-bad``, both running ``scripts/run_bench.sh`` on the 8-entry build, and one found
that folder's copy of the top just truncated by the other. 0d587f0 gives each bench run a lock on its build folder
and changes nothing else. CI passed at 0d587f0 in 1,903 s (``bench-cases-8`` 37 s, after ``entries-bad``), and in a
clean checkout of 0d587f0 sharing this ``build/``, ``signoff run signoff/crozon_fep.toml --release`` gave SIGNOFF PASS
again, 31 checks passed with ``lock`` and ``record`` among them, in 66 minutes, with CI sharing the machine for its
first 32 minutes; its figures equal those above.

Tests of the mend
-----------------

``make bench-cases`` runs, on the 16-entry build, ``workload`` (which holds the 2K busy time of 8,507 cycles that
the paces rest on) and the case ``heldmove`` in the ``timing`` test at 20544/5000 and 20545/5000 cycles a sample.
The case has two 2K frames at GI 1/128 and PP4 with both loop gains on, whose window 12 moves by 2 in the first frame
and by 1 in the second, both measured on window 10, and a third frame of one symbol. On c43ddcc both runs pass with
every symbol sent. On release 1.5's RTL (41d0b11's ``rtl/``) both fail, since window 12 is skipped: at the first pace
the cells of the second frame's ``l = 0`` arrive where the first frame's window 12 belongs (clk cycle 187,133), and at
the second pace the third frame's arrive where the second frame's window 12 belongs (clk cycle 323,362).

The paces were found by running the block with a monitor of capture's points and releases bound into a copy of the
build (not in the repository). In clk cycles of the testbench:

=====================  ==========  ========  ===========  ==========  ================================
Pace, frame            Last pilot  Release   Unmoved      Moved       c43ddcc
                       of window   of the    point        point
                       10          half
=====================  ==========  ========  ===========  ==========  ================================
20544, first, D = 2    135,916     135,958   135,958      135,967     opens at the moved point, +51
20544, second, D = 1   272,132     272,174   272,173      272,178     opens at the moved point, +46
20545, second, D = 1   272,143     272,185   272,185      272,190     opens at the moved point, +47
=====================  ==========  ========  ===========  ==========  ================================

In each row the half is still held at the unmoved point, where release 1.5's RTL skips the window, and the moved
point lies more than 45 cycles after the last pilot, where the interface has the half free. At 20545 the first
frame's half is already free at window 12's unmoved point, so only the second frame is hit. Release 1.5's RTL stops
at the first frame at the first pace, so its skip of the second frame's window at that pace shows only in the
monitored run.

Not checked
-----------

* The case rests on the chain's 2K busy time at 16 entries, on the 42 cycles from a symbol's last pilot to its
  release, on the ``timing`` test's random ready pattern and on the AHB program's length. ``workload`` holds only
  the first. If any of them moves by a cycle or two, ``heldmove`` can pass without its release falling between the
  window's points. The window moved by 1 lies only 46 and 47 cycles after the last pilot.
* For a window moved by 2, a release after the sample that follows its unmoved point is not covered, since at these
  paces its moved point then lies within 45 cycles of the last pilot, where either outcome is allowed.
* DRC did not check density, and the GDS has no fill.
* The ECO round's size has no target of this release; release 1.2's targets of 30 cells and 200 nets are not met
  (72 cells and 4 resized, 340 nets).
