antenna-1: the run that signs release 1.7 off
=============================================

Release 1.7 protects the nets that cross the SRAMs' edges from antenna damage (design review R79). The SRAMs' LEFs
give each pin its gate area and part of the macro's own wire, not all of the metal inside the macro, so sign-off's
``antenna`` check, which reads the LEF views, passed release 1.6, while a copy of the kit's antenna deck run on its
GDS, with the macros' metal and gates and a diode or driver counted for a layer only where metal of that layer or
below joins it, finds two SRAM inputs over the ratio on Metal2. Global routing now starts by placing an antenna diode
in the first row in front of each SRAM input and one beside each cell input that an SRAM output drives
(``flow/macro_diodes.tcl``), and that deck is the project's own check of the GDS (``scripts/antenna_strict.sh``). The
RTL, the floorplan and every stage up to the clock tree are release 1.6's.

Flow
----

The stages up to the clock tree were built again from synthesis at dd776f9 in /work/main on eight threads (11:34 to
12:10), with inputs equal to release 1.6's. A copy of that build in a checkout of dd776f9 then built global routing
onwards again with release 1.6's flow (at a lower priority, 12:12 to 13:31); its final figures are release 1.6's
(setup +0.795 ns, hold +0.102 ns, an ECO round of 72 cells, 4 resized and 340 nets), and its GDS is the one judged
below as release 1.6's. ``make eco-gds`` in /work/main built global routing onwards with the diodes (12:16 to 13:29,
1 h 13 min).

.. image:: antenna-1.png

The rows in front of ``u_deint.u_dint_lo``'s pins around ``A_BIST_ADDR[9]`` (x = 3,219 um), with their diodes, from the
final GDS (``make final-picture``):

.. image:: antenna-1-diodes.png

Congestion map of the ECO round's final report, with no overflow on any layer:

.. image:: antenna-1-congestion.png

=====================  ========  ===========================================================================
Stage                  Minutes   What it reported
=====================  ========  ===========================================================================
Synthesis to clock     36        release 1.6's stages, rebuilt with equal inputs: 156 delay buffers of the
tree                             tree builder removed, lead 1.484 ns slow and 0.566 ns fast (estimate)
Global route           8         2,104 diodes at SRAM inputs and 464 at cell inputs that SRAM outputs drive,
                                 legal with a largest move of 11.8 um, the farthest 56.6 um from its pin;
                                 no overflow; setup +0.502 ns, hold +0.093 ns (estimate); 150 diodes of the
                                 stage's antenna repair; 3 slew violations on one net of
                                 ``u_symbuf.u_sbuf0_hi``'s BIST data, left to the ECO round
Detailed route         29        no violation left; 61 diodes in two antenna repairs, 0 violations after
Final report, GDS      6         before the ECO round
ECO round              33        below, with its final report and GDS
=====================  ========  ===========================================================================

ECO round
---------

The round sized one clock driver up for slew, added 38 buffers for 7 slew, 11 fanout and 21 capacitance violations
on the extracted wires, found no setup endpoint under its margin, added 13 hold buffers and then 27 buffers for 8
slew and 17 capacitance violations on their nets: 78 cells added, 1 resized and 305 nets routed again, with 25
antenna diodes in two rounds of antenna repair. Mend-3's round had 72 cells, 4 resized and 340 nets. The flow's
figures after it are +0.647 ns of setup and +0.101 ns of hold, with no slew, capacitance or fanout violation.

Antennas
--------

``scripts/antenna_strict.sh`` on each GDS, on four threads, took 22 minutes each:

===========================================  =========  ==========  ===============  ===================================
GDS                                          Gates      Over 220    200 to 220       Worst
                                             marked
===========================================  =========  ==========  ===============  ===================================
Release 1.6 (rebuilt at dd776f9)             16         4           12               240.5, Metal2, inside
                                                                                     ``u_deint.u_dint_lo.u_macro`` at
                                                                                     ``A_BIST_ADDR[9]``; 237.0 inside
                                                                                     ``u_pilot.u_cpilot.u_macro`` at
                                                                                     ``A_BIST_ADDR[6]``
antenna-1, before the ECO round              2          0           2                200.3, Metal4
antenna-1, final                             2          0           2                200.3, Metal4, an input of
                                                                                     ``u_fft.u_opfile.g_entry[9].value_q[23]``
===========================================  =========  ==========  ===============  ===================================

Each marked input shows as two gates. On release 1.6 the check fails, as it must; its six standing inputs are at
218.8 and 202.1 (Metal2), 203.6 (Metal3) and 206.4, 202.0 and 201.3 (Metal4). The two inputs over 220 are the nets
net29264 and net32826, whose wires on Metal2 run to the SRAM pins with their drivers joined only above Metal2; in
antenna-1 the same nets carry ``macro_diode_691`` and ``macro_diode_957`` in the first row in front of those pins.
Of the 2,804 antenna diodes of the final database, 2,568 are placed before global routing, 150 by global routing's
repair, 61 by detailed routing's and 25 by the ECO round's. ``make antenna-strict-test`` passed in CI at 1c53c1c (25 s).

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
4: ``power_mw`` 14.64, ``busy_cycles_2k`` 8,507, die area). ``make signoff`` at 1c53c1c, in a clean checkout sharing
this ``build/``, kept every stage on its content hash and took 82 minutes (13:37 to 14:58), with the own checks
beside the sign-off run and CI at 1c53c1c sharing the machine for 26 minutes (CI passed in 1,588 s).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 432 s
   pass setup/func/slow_1p08V_125C: 0.64733 ns (at least 0), u_fft.tag_r4_q[6]$_DFF_P_/Q to u_fft.u_opfile.g_entry[6].value_q[19]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.1014 ns (at least 0), u_fft.fft_wen[0]$_DFF_PN0_/Q to u_symbuf.macro_wen_q[2]$_DFF_PN0_/D
   pass port_skew/func/slow_1p08V_125C/clk: 0.11149 ns (at most 0.5), u_cellout.cell_valid$_DFF_PN0_/CLK at 2.606, mean 2.718; 0 of 149 port registers over
   pass slew/func/typ_1p20V_25C: 121.61 ps (at most 150), u_mbist.enabled2[0]$_DFF_PN0_/CLK; 0 of 7166 pins over
   pass power_mw: 14.643 (at most 28)
   SIGNOFF PASS crozon_fep: 30 passed; not applicable: frozen, levels, faults, record

The first two and the last lines are sign-off's own output; the others are items of its report (``report.json``).

The project's own checks all passed on the final database, and each planted failure failed:

* strict antenna check: 2 gates marked, both at 200.3, none over 220 (above); its test on four small layouts passed,
  with the 240 um line failing at 248.5;
* floorplan and scan targets: utilization 54.6% (target 53% within 3 points), macros, halos, pins on their edges,
  8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* capture test: 12 of 12 units, every gate closed in capture; the database with every gate's test pin moved onto
  ``scan_mode`` (``scripts/capture_plant.tcl``, 67 gates) fails in every unit;
* capture timing: 67 gates and 7,166 scan flops; ``scan_en`` must fall 9.154 ns before a capture edge and stay low
  1.382 ns after it at the slow corner (3.467 and 0.824 ns fast); the planted database fails with 67 of 67 gates
  not reached by ``scan_en``;
* hold buffers: 1,380 cells, 22,535 um2, 1.946% of the cell area;
* clock arrivals: lead 1.391 ns at the slow corner and 0.599 ns at the fast one; 68 branch means within 0.270 ns
  (slow) and 0.158 ns (fast).

Release run
-----------

e8974ff adds to 1c53c1c only this run's record (``runs/signoff.csv``, written by ``--record``), this record and
documents. In a clean checkout of it sharing this ``build/``, ``signoff run signoff/crozon_fep.toml --release`` gave
SIGNOFF PASS, 31 checks passed with ``lock`` and ``record`` among them, in 36 minutes (15:03 to 15:39), with CI at
e8974ff sharing the machine for its first 18 minutes (CI passed in 1,055 s). Like the earlier release runs, it leaves
out the kit's extra DRC rules for a block of over 10,000 cells, which ``make signoff`` ran and passed. Its figures
equal those above.

Against release 1.6
-------------------

============================================  ===========================  ===========================
Figure                                        mend-3 (release 1.6)         antenna-1 (release 1.7)
============================================  ===========================  ===========================
Worst setup, ``func`` slow                    +0.795 ns                    +0.647 ns
``cell_ready`` setup, slow                    +0.999 ns (own session)      +1.018 ns (sign-off)
Worst hold, both modes, every corner          +0.102 ns                    +0.101 ns
Port skew ``clk``, slow / typical / fast      0.136 / 0.085 / 0.047 ns     0.111 / 0.069 / 0.051 ns
Mean ``clk`` arrival at the registers, slow   2.708 ns                     2.718 ns
Clock slew, typical                           143 ps                       122 ps
Lead of the registers over the SRAMs          1.397 / 0.597 ns             1.391 / 0.599 ns
Clock branch spread, slow / fast              0.218 / 0.133 ns             0.270 / 0.158 ns
Power on the 2K workload                      14.63 mW                     14.64 mW
Cells (buffers and ties aside)                63,070                       63,070
Cell area                                     1.159e6 um2                  1.173e6 um2
Antenna diodes                                not counted                  2,804
Hold buffers                                  1,379, 1.946%                1,380, 1.946%
IR drop, VDD / VSS                            0.036% / 0.036%              0.037% / 0.036%
``scan_en`` fall before capture, slow         9.189 ns                     9.154 ns
Strict antenna check of the GDS               fails: 240.5 and 237.0       passes: 200.3
``busy_cycles_2k``                            8,507                        8,507
============================================  ===========================  ===========================

The worst setup path moved from the FFT sequencer to the operand file's write and lost 0.148 ns; the cause has not
been traced. The 2,568 diodes placed before global routing take 13,978 um2 of cell area (5.44 um2 each), and all
2,804 diodes about 0.01 uW of the workload's power. After global routing one net of ``u_symbuf.u_sbuf0_hi``'s BIST
data, from an ``sg13g2_buf_1`` to three macro pins and four diodes, was over the slew limit at its three pins, where
release 1.6's flow had no violation; the final database has none. The models' figures follow from this database; the
integration notes give them.

Not checked
-----------

* The strict antenna check is the project's own; sign-off's ``antenna`` reads the LEF views and does not see the
  macros' own metal. The check passes two gates at 200.3, above the rule's 200, as a ratio up to 220 may stand.
* No other kind of hardened block is in the design, so the diodes' rule was run on SRAMs only.
* DRC did not check density, and the GDS has no fill.
* The ECO round's size has no target of this release; release 1.2's targets of 30 cells and 200 nets are not met
  (78 cells and 1 resized, 305 nets).
