metal-1: the run that signs release 1.3 off
============================================

Release 1.3 moves the test pin of all 67 clock gates from ``scan_mode`` to ``scan_en`` (design review R37) as a
metal-only ECO on release 1.2's signed database (plan, Metal-only ECO). ``make eco-gds`` in a checkout of 748b054
built release 1.2's database from an empty ``build/`` on eight threads (16:45 to 18:09, 1 h 24 min). That commit's
53 stage inputs equal those of every later commit here (``make base-sources-check``), so ``make signoff`` at
574947f, in /work/main with the same ``build/``, kept those stages on their content hash ("inputs unchanged" from
synthesis to ``eco-gds``), checked the base, derived and applied the patch, built and checked the views, and ran the
whole sign-off with ``--record`` and the project's own checks. The patch stage and its final report and GDS were first
built by ``make metal-report`` at 3e29ba4 with the same inputs, and ``make signoff`` kept them too.

.. image:: metal-1.png

The patch's nets (green) in the operand file's corner, where four gates' test pins join ``scan_en`` nets 12 to
28 um away, drawn by ``make metal-picture``:

.. image:: metal-1-close.png

Base
----

``make base-check`` compares the rebuilt final netlist and DEF with the SHA-256 sums of release 1.2's, kept in
``eco/base_layout.sha256``:

.. code-block:: text

   build/flow/results/ihp-sg13g2/crozon_fep/eco/6_final.v: OK
   build/flow/results/ihp-sg13g2/crozon_fep/eco/6_final.def: OK

Patch
-----

``eco/patch_logic.py`` compared the new RTL's synthesis (flow variant ``metal_synth``) with the base's and found 67
``sg13g2_slgcp_1/SCE`` pins moving from ``scan_mode`` to ``scan_en``, every other cell and connection equal, and
every moved pin reaching ``scan_mode`` through buffers in release 1.2's final netlist. ``eco/metal_eco_plan.tcl``
then chose 13 reconnections on the routed base, among 2,340 ``scan_en`` nets with room:

====================================================  =====  ============  ============  =====  ========  ==========
Cell                                                  Pin    From          To            Loads  Distance  Test pins
                                                                                                (um)
====================================================  =====  ============  ============  =====  ========  ==========
``max_cap35297``                                      A      net35274      net31555      3      12.8      2
``place30969``                                        A      net35274      net32390      4      12.6      16
``place30975``                                        A      net30975      net31746      4      13.0      26
``place30978``                                        A      net35297      net31315      4      10.3      14
``u_fft.u_cg_pass.u_cell``                            SCE    net30969      net31695      5      10.0      1
``u_fft.u_opfile.g_entry[12].u_cg_entry.u_cell``      SCE    net30978      net31033      5      11.9      1
``u_fft.u_opfile.g_entry[14].u_cg_entry.u_cell``      SCE    net30978      net31029      4      26.5      1
``u_fft.u_opfile.g_entry[4].u_cg_entry.u_cell``       SCE    net30978      net31024      4      20.0      1
``u_fft.u_opfile.g_entry[8].u_cg_entry.u_cell``       SCE    net30978      net31031      3      28.4      1
``u_mbist.u_cg_test.u_cell``                          SCE    net35274      net32215      4      5.2       1
``u_symbuf.g_port[1].u_cg_port.u_cell``               SCE    net30969      net31451      4      6.2       1
``u_symbuf.g_port[2].u_cg_port.u_cell``               SCE    net30978      net31025      5      14.9      1
``u_symbuf.u_sbuf1_lo.u_cg_read.u_cell``              SCE    net30978      net30999      4      9.0       1
====================================================  =====  ============  ============  =====  ========  ==========

"Loads" is the new net's load count before the join. The plan takes a net only with 6 loads or fewer, so a
joined net has at most 7 afterwards (6 here). The four buffers
fed only gates' test pins on the ``scan_mode`` tree, and their inputs take 58 gates along.

The metal stage (``eco/metal_eco.tcl``, 8 threads) reconnected the 13 pins, destroyed the wires of the 18 nets they
touch and routed those nets again from an incremental global route. The detailed router started from 499
violations and ended with none after four passes. ``check_antennas`` then found no net or pin violation, so no layer
change was needed, and the stage found all 341,278 cells with the same master, place and orientation as in the
base.

The stage took about 5 minutes and the final report and GDS 6.5 minutes. ``make metal-report``, from the base's
stage checks to the compared DEFs, ran from 18:10 to 18:28.

Rerouted nets
~~~~~~~~~~~~~

``make metal-report`` (``eco/rerouted_nets.py``) compares the wiring of every net in the two DEFs. Of 82,922 nets,
173 have other wiring. The 18 nets of the patch:

=========  ========  =========  ========
Net        Base um   Patch um   Change
=========  ========  =========  ========
net30969   642.0     375.0      -267.0
net30975   106.9     23.6       -83.2
net30978   663.5     3.2        -660.4
net30999   88.7      92.4       +3.7
net31024   104.6     128.0      +23.4
net31025   76.2      85.1       +8.9
net31029   45.8      73.9       +28.0
net31031   33.2      64.1       +30.9
net31033   114.4     118.1      +3.7
net31315   43.9      47.7       +3.8
net31451   33.5      42.5       +9.1
net31555   600.7     626.0      +25.3
net31695   78.4      81.2       +2.8
net31746   70.3      83.8       +13.5
net32215   40.3      46.9       +6.6
net32390   90.2      99.3       +9.1
net35274   514.6     500.8      -13.8
net35297   938.6     939.2      +0.7
=========  ========  =========  ========

The ``scan_mode`` nets lose most of their wire: net30978 keeps 3.2 um to the one buffer left on it. The other 155 nets
are ones the detailed router moved to fit the new wires: pin-access vias and short pieces, 171.9 um of length change
in all and at most 10.9 um on one net. 59 of them are clock nets, each by a via or a short piece, with no clock
figure changed beyond the limits below. No net was left unrouted.

Sign-off's ``frozen`` compared the patched database with release 1.2's, keeping ``ports``, ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``:

=====================  =======
``frozen`` figure      metal-1
=====================  =======
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          215
=====================  =======

All seven kept items passed with 0 changes. Sign-off's 215 nets and the DEF comparison's 173 count differently: the
comparison finds 232 nets whose wiring text differs, and 173 once the ``TAPER`` marks of non-default rules, which
the router drops on segments it writes again, are left out. Sign-off's own rule for a rerouted net is not read here.

The unpatched base
------------------

``signoff run signoff/crozon_fep.toml --only equiv,rtl -D variant=eco`` at 3e29ba4 judged release 1.2's database
against the new RTL, as the patch's failing case. Both fail, since the gates there open with ``scan_mode`` and the
new RTL's do not, and both hold ``scan_en`` at 0 with ``scan_mode`` free:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 77 s
         fail registers: 5156 of 7166 registers' next states differ from the synthesised netlist: u_capture.cap_addr[0], ...
         note: compared only with scan_en = 0
   FAIL  rtl          5 of 6 items passed, 178 s
         fail registers: 5141 of 7151 registers' next states differ from the RTL: u_capture.cap_addr[0], ...
         note: compared only with scan_en = 0

Result
------

``make signoff`` at 574947f ran from 19:15 to 20:45 (1 h 30 min), with CI in a second checkout sharing the
machine for 24 minutes of it.

Sign-off: **SIGNOFF PASS**, 31 checks passed; ``levels``, ``faults`` and ``record`` not applicable (``record``
wrote 16 figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``, ``rebuilt`` (4 of 4),
``design``, ``size`` (63,526 cells), ``placement``, ``structure``, ``antenna``, ``parasitics``, ``electrical``
(19 of 19), ``crossings``, ``slack`` (42 of 42), ``corners``, ``grid``, ``equiv``, ``bench`` (16 of 16),
``clocks`` (16 of 16), ``constrained``, ``exceptions``, ``sdc``, ``rtl``, ``coverage`` (98.6% of lines, 96.2% of
branches), ``macros``, ``routing``, ``power``, ``ir``, ``lvs`` (12 of 12), ``gatesim`` (24 of 24), ``mutants``
(27 of 30 and 16 of 20, 18 set aside), ``frozen`` (7 of 7), ``drc`` (862 rules of the main and extra decks,
nothing found, 75 minutes; density not checked) and ``goals`` (4 of 4: ``power_mw`` 14.318, ``busy_cycles_2k``
8,507, die area).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 4488 s
   SIGNOFF PASS crozon_fep: 31 passed; not applicable: levels, faults, record
   signoff exit 0, own checks exit 0

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.5% (target 53% within 3 points), 8 chains holding all 7,166 flops;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* capture test and capture timing (below), each failing on release 1.2's database;
* hold buffers: 1,383 cells, 22,584 um2, 1.941% of the cell area;
* clock arrivals: lead 1.398 ns at the slow corner and 0.600 ns at the fast one, branch spread 0.190 and 0.123 ns;
* the base: a DEF with one cell moved fails ``base-check``; a netlist with one more change is refused by
  ``eco/patch_logic.py``.

Against release 1.2
-------------------

Worst paths of each mode and corner, sign-off's ``slack`` items, against latency-4's:

=================  ============  =========  =========  ======================================================
Mode, corner       Check         latency-4  metal-1    Path (the same in both runs)
=================  ============  =========  =========  ======================================================
func, slow         setup         +0.711     +0.713     ``u_fft.slot_bits_q[0]`` to ``u_fft.first_group_q[10]``
func, slow         hold          +0.328     +0.328     ``u_regs.pp[1]`` to ``u_capture.next_half`` (scan input)
func, slow         recovery      +4.830     +4.833     core reset synchronizer to the FFT
func, slow         out. setup    +2.256     +2.256     ``cell_valid``
func, typical      setup         +2.005     +2.005     ``cell_ready`` to ``u_cellout.cell_index[2]``
func, fast         hold          +0.107     +0.107     ``u_fft.set_group_q[1]`` to ``u_capture.win_n[6]``
func, fast         removal       +0.525     +0.524     ``hresetn`` to the bus slave
func, fast         out. hold     +0.202     +0.202     ``cell_i[14]``
shift, slow        setup         +5.255     +5.255     ``u_ahb.hold_addr[4]`` to ``u_regs.tw_host_wdata[23]``
shift, slow        removal       +1.348     +1.348     ``rst_n`` to the core reset synchronizer
shift, fast        hold          +0.107     +0.107     as in ``func``
=================  ============  =========  =========  ======================================================

========================================  =========================  ===========  ===========  ====
Target                                    Requirement                latency-4    metal-1      Met
========================================  =========================  ===========  ===========  ====
Worst setup, ``func`` slow                latency-4's within 0.01    +0.711 ns    +0.713 ns    yes
Worst hold, both modes, every corner      latency-4's within 0.01    +0.107 ns    +0.107 ns    yes
``cell_ready`` setup, slow                latency-4's within 0.01    +1.005 ns    +1.006 ns    yes
Power on the 2K workload                  latency-4's within 0.05    14.32 mW     14.32 mW     yes
Mean ``clk`` arrival, slow (sign-off)     latency-4's within 0.01    2.813 ns     2.812 ns     yes
Port skew, slow                           latency-4's within 0.01    0.112 ns     0.111 ns     yes
Clock slew, typical                       at most 150 ps             129 ps       129 ps       yes
Hold buffers                              at most 2.0% of cell area  1.941%       1.941%       yes
========================================  =========================  ===========  ===========  ====

``cell_ready``'s figure and the gating checks come from OpenSTA sessions of our own on sign-off's database,
parasitics, Liberty files and SDC, one corner at a time (the run's scratch copy of the same database): ``cell_ready``
to ``u_cellout.cell_index[2]`` at +1.006 ns (slow), its hold to ``u_cellout.cell_valid`` at +0.148 ns (fast), the
worst gating setup +3.898 ns and hold +0.744 ns in ``func`` at the slow corner, and +8.194 and +0.240 ns at the fast
corner, each within 2 ps of latency-4's. Every change is a few picoseconds of parasitics on wires near the rerouted
nets. The patch touches no clock or functional path.

Power by group, from sign-off's ``power/instances.tsv`` through ``scripts/power_table.py``, equals latency-4's to
the hundredth of a milliwatt: clock gates 0.08, clock tree buffers 3.77, delay cells 0.23, flops 5.02, other logic
3.24 and SRAMs 1.97 mW, 14.32 mW in all (14.318 against 14.319); internal 9.61 mW, switching 4.68 mW, leakage
0.03 mW. Wire length fell by 920 um to 4,994,450 um, most of it the ``scan_mode`` wire the patch took out.

Capture
-------

The capture test (``scripts/capture_test.sh``) builds the final netlist with the cells' Liberty models and the kit's
latch gate in Verilator, loads the chains with 256 random patterns and gives one ``clk`` capture edge after each,
with ``scan_mode`` 1 and ``scan_en`` 0. It judges every unit that has gates: each closed gate's registers must keep
their clock pins low and their value, and the free registers beside them must take D. On the patched netlist all
67 gates closed in some capture and all 12 units passed (3.5 minutes, most of it the simulator build); on release
1.2's netlist all 12 units failed, because the registers behind every closed gate were clocked:

.. code-block:: text

   unit u_fft: 33 of 33 gates closed in 4928 captures, gated registers held 174613 times (1132 with D unlike Q), free registers loaded 8072064 times (2856687 with D unlike Q): PASS
   unit u_twiddle: 2 of 2 gates closed in 113 captures, gated registers held 3676 times (1077 with D unlike Q), free registers loaded 452 times (267 with D unlike Q): PASS
   capture test: 12 units, registers read in the simulation at 256 capture edges: PASS
   (release 1.2) capture test: 12 of 12 units fail: FAIL

The register bank's gate (``u_regs.u_cg_load``) is judged by clock pins alone: its registers' own load condition is
part of the gate's enable, so their data equals their value whenever the gate is closed.

The capture timing (``scripts/capture_timing.tcl``), one OpenSTA session a corner on sign-off's database and
parasitics, times capture at the shift clock (40 ns) with ``scan_mode`` 1 and ``scan_en`` free:

==================================================  ================  ================
ns                                                  Slow              Fast
==================================================  ================  ================
``scan_en`` falls before the capture edge           7.808             3.101
``scan_en`` stays low after the capture edge        1.344             0.773
``scan_en`` stays high after the last shift edge    1.523             0.838
``scan_en`` rises before the next shift edge        8.774             3.433
``scan_en`` at the gates' test pins                 3.048 to 10.093   1.089 to 3.493
``scan_en`` at the scan flops' test pins            1.266 to 8.624    0.449 to 3.082
Worst enable setup / hold slack at the gates        32.787 / 0.744    37.083 / 0.240
Worst test pin setup / hold slack at the gates      18.274 / 3.506    25.686 / 1.233
Session time                                        66 s              69 s
==================================================  ================  ================

The settling rows count from the ``scan_en`` port to the clock edge at the clock port, with the SDC's input driver
and clock uncertainty included. The same sessions find the ``scan_en`` tree (2,381 nets) at most 8 loads on a net
(``net32796``, not touched by the patch) and the ``scan_mode`` tree (11 nets) at most 3, with no slew, capacitance
or fanout violation on either with both ports free.

On release 1.2's database it fails with ``FAIL 67 of 67 clock gates: SCE not reached by scan_en``, and with the
fanout limit lowered to 4 it fails on the ``scan_en`` tree, as ``capture-timing-bad`` demands.

Views
-----

``make handoff`` rebuilt every view from the patched database. Against release 1.2's committed views, without their
first line (which names the database), the abstract and pin file are equal. The Liberty models differ in 649 lines
at the slow corner and 615 at the fast one, every figure by 5 ps or less but ``ahb_addr[6]``'s setup and hold
constraints, which moved by up to 0.118 ns (slow). On its path the net after ``place30919`` kept its wiring, but
lost 45 fF of coupling to ``net31555``, a ``scan_en`` net that the patch routed again (flow's extraction,
0.167 to 0.135 pF). The views were committed at f758e46, and ``rebuilt`` compared them in this run.

What was not done
-----------------

Capture is timed by the project's own OpenSTA session, since sign-off's modes hold ``scan_en`` constant, and a
sign-off mode for it was not added (design review R62). The capture test gives its capture edges on ``clk``, and the register bank's gate is judged by clock pins alone. ``cell_ready``
and the gating checks were read on the scratch sign-off run's copy of the same database and parasitics, not on
this run's folder. Sign-off's count of rerouted nets (215) was not reconciled with the DEF comparison (173).

Release run
-----------

``signoff run signoff/crozon_fep.toml --release`` at 5ae77b4, which adds this record, ``runs/signoff.csv`` and
documents to 819bea2, in a clean clone of it beside the lock, with this run's build, gave SIGNOFF PASS: 32 checks
passed, ``lock``, ``frozen`` and ``record`` (16 of 16 figures) among them; ``levels`` and ``faults`` not applicable.
It left out the kit's extra DRC rules, as the tool does for a release of over 10,000 cells; ``make signoff`` had run
and passed them. It took 38 minutes, while CI shared the machine. CI (``.ci/run`` in a clean clone of 5ae77b4 with
an empty HOME) passed in 1,540 s, sharing the machine with the release run; at 819bea2, while sign-off's DRC ran, it
had taken 24 minutes.
