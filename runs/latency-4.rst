latency-4: the run that signs release 1.2 off
==============================================

``make gds`` in /work/main at 7e62e91 from an empty ``build/`` on eight threads, then ``make handoff-views`` in
the same build, then ``make signoff`` at d886a60. That commit adds to 7e62e91 only the hand-off views of this run's
database, an empty ``signoff/pending`` and documents, so ``make signoff`` kept every flow stage on its content hash
(its log says "inputs unchanged" for each, from synthesis to ``eco-gds``), rebuilt and checked the views, and ran
the whole sign-off with ``--record`` and the project's own checks. Every stage of this database was built in this
run. The RTL is that of 85b735a, as in release 1.1.

Against latency-3 the run changes three things, each from a cause read in latency-3's reports (design review R55
to R57):

* The flow reads the standard cells' Liberty that sign-off reads, the flow platform's copy of the kit's library
  (revision 0.1.3), and repairs setup to 0.5 ns in its stages. The kit's revision 0.1.4, which the flow read
  until now, times the same cells about 2% slower: on latency-3's routed database and parasitics it gave the worst
  setup path +0.436 ns, sign-off +0.662 ns, and the platform's copy +0.662 ns.
* Hold is repaired to 0.15 ns in the flow's stages and to 0.1 ns in the ECO round.
* The ECO round sizes up a buffer that drives a clock pin with more than 0.22 ns of slew at the slow corner on the
  extracted wires. The tree hook's threshold of 0.22 ns (7c19a96) has its first whole run here too.

.. image:: latency-4.png

Global-route congestion of the routed database before the ECO round (``final_congestion`` of the flow's final
report), with no overflow on any layer (18% of capacity used):

.. image:: latency-4-congestion.png

Flow
----

=====================  ========  ===========================================================================
Stage                  Minutes   What it reported
=====================  ========  ===========================================================================
Synthesis, floorplan   3         synthesis 2 minutes
Placement              17        global placement 11 minutes
Clock tree             7         163 delay buffers of the tree builder removed; 8, 1 and 1 nets split and 2
                                 buffers sized up for clock slew; 100 delay cells balance the branches; lead
                                 1.549 ns slow, 0.633 ns fast (estimate); 1,221 hold buffers to 0.15 ns
Global route           7         no overflow; setup +0.421 ns, hold +0.134 ns (estimate); 3 hold buffers
Detailed route         30        no violation left
Final report, GDS      6         setup +0.713 ns, hold +0.025 ns on the flow's extraction
ECO round              15        below
=====================  ========  ===========================================================================

The flow, from an empty ``build/`` to the ECO round's database, took 1 h 25 min (11:21 to 12:46), and with the
ECO round's GDS and the hand-off views 1 h 38 min, while CI shared the machine for its first 23 minutes.

ECO round
---------

The round found 3 slew, 6 fanout and 7 capacitance violations on the extracted wires (its margins are 20%) and added
18 buffers for them, then 17 hold buffers, then 5 buffers for capacitance on the hold buffers' nets: 40 cells added,
none resized, and 118 nets routed again. Antenna repair on the rerouted nets added 10 diodes. No clock driver was
over 0.22 ns of slew, so the new step changed nothing here. Latency-3's round had 145 cells and 573 nets, 106 of
the cells hold buffers.

========================  ==============  ===========  ====================
ECO round                 latency-2       latency-3    latency-4
========================  ==============  ===========  ====================
Repair buffers            not recorded    33           23
Hold buffers              not recorded    106          17
Resized cells             not recorded    6            0
Cells added or resized    193             145          40 (and 10 diodes)
Nets routed again         704             573          118
========================  ==============  ===========  ====================

The six fanout violations were on placement's own buffers (``place29884`` at fanout 12, ``place30970`` at 10 or 11,
and four at 9, against the Liberty's 8). The report after global route already lists five of them, but that stage's
``repair_design`` counted only slew (75) and capacitance (11) violations and left them; the cause was not found. The
SDC sets no fanout limit of its own.

The target is at most 30 cells and 200 nets. The nets are met; the cells are not. The 23 repair buffers are most of
what is left: the round keeps 20% of the slew and capacitance limits on the extracted wires, as the flow's stages
do on their estimates, so what routing adds to a net near the margin comes back here.

Result
------

Sign-off: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote 14 figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``,
``rebuilt`` (4 of 4), ``design``, ``size`` (63,526 cells), ``placement``, ``structure``, ``antenna``,
``parasitics``, ``electrical`` (19 of 19), ``crossings``, ``slack`` (42 of 42), ``corners``, ``grid``, ``equiv``,
``bench`` (16 of 16), ``clocks`` (16 of 16), ``constrained``, ``exceptions``, ``sdc``, ``rtl``, ``coverage``
(98.6% of lines, 96.2% of branches), ``macros``, ``routing``, ``power``, ``ir``, ``lvs`` (12 of 12), ``gatesim``
(24 of 24), ``mutants`` (90% and 80%), ``drc`` (862 rules of the main and extra decks, nothing found; density not
checked) and ``goals`` (4 of 4: ``power_mw`` 14.32, ``busy_cycles_2k`` 8,507, die area). Sign-off and the own
checks took 73 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 350 s
   pass slew/func/typ_1p20V_25C: 128.91 ps (at most 150), u_rst_sync_clk.meta_q$_DFF_PN0_/CLK; 0 of 7166 pins over
   pass setup/func/slow_1p08V_125C: 0.71082 ns (at least 0), u_fft.slot_bits_q[0]$_DFF_P_/Q to u_fft.first_group_q[10]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.10664 ns (at least 0), u_fft.set_group_q[1]$_DFF_PN0_/Q to u_capture.win_n[6]$_DFF_PN0_/SCD
   pass total: 14.32 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS crozon_fep: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.5% (target 53% within 3 points), macros, halos, pins on their edges,
  8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* hold buffers: 1,383 cells, 22,584 um2, 1.941% of the cell area;
* clock arrivals: lead 1.398 ns at the slow corner and 0.600 ns at the fast one.

Targets of release 1.2
----------------------

============================================  =========================  =========================  ===
Target                                        Requirement                latency-4                  Met
============================================  =========================  =========================  ===
Mean ``clk`` arrival, slow (sign-off)         at most 3.2 ns             2.813 ns                   yes
Mean late arrival, slow (clock report)        at most 3.2 ns             2.855 ns                   yes
Branch means' spread, slow / fast             within 0.25 ns             0.191 / 0.123 ns           yes
Lead, slow / fast                             1.25; 0.40 to 0.90 ns      1.398 / 0.600 ns           yes
Port skew, slow / typical / fast              under 0.5 ns               0.112 / 0.071 / 0.059 ns   yes
Clock slew, typical (sign-off)                at most 150 ps             129 ps                     yes
``buf_16`` delay buffer chains                none                       none                       yes
``power_mw``                                  at most 15.0 mW            14.32 mW                   yes
Worst setup, ``func`` slow                    at least +0.60 ns          +0.711 ns                  yes
``cell_ready`` setup, slow                    at least +0.708 ns         +1.005 ns                  yes
Worst hold, both modes, every corner          at least +0.10 ns          +0.107 ns                  yes
Hold buffers                                  at most 2.0% of cell area  1.941%                     yes
ECO round, cells                              at most 30                 40 (and 10 diodes)         no
ECO round, nets routed again                  at most 200                118                        yes
Flow's final setup / hold against sign-off's  within 0.05 ns             +0.711 / +0.107 ns, equal  yes
============================================  =========================  =========================  ===

``cell_ready``'s figure is from an OpenSTA session of our own on sign-off's database, parasitics, Liberty files and
SDC at the slow corner (``cell_ready`` to ``u_cellout.cell_index[2]``); sign-off's worst setup path at that corner is
elsewhere. Its tightest hold path at the fast corner (to ``u_cellout.cell_valid``) has +0.148 ns in the same kind of
session, with no ECO cell on the port's net.

Timing
------

Worst paths of each mode and corner, sign-off's own extraction (``slack`` items):

=================  ===========  =========  =====================================================================
Mode, corner       Check        Slack      Path and what limits it
=================  ===========  =========  =====================================================================
func, slow         setup        +0.711     ``u_fft.slot_bits_q[0]`` to ``u_fft.first_group_q[10]``: FFT
                                           sequencer logic, repaired to the flow's 0.5 ns margin at global route
func, slow         hold         +0.328     ``u_regs.pp[1]`` to ``u_capture.next_half`` (scan input)
func, slow         recovery     +4.830     core reset synchronizer to the FFT
func, slow         out. setup   +2.256     ``cell_valid``
func, typical      setup        +2.005     ``cell_ready`` to ``u_cellout.cell_index[2]``
func, fast         hold         +0.107     ``u_fft.set_group_q[1]`` to ``u_capture.win_n[6]`` (scan input): the
                                           ECO round's hold margin of 0.1 ns
func, fast         removal      +0.525     ``hresetn`` to the bus slave
func, fast         out. hold    +0.202     ``cell_i[14]``
shift, slow        setup        +5.255     ``u_ahb.hold_addr[4]`` to ``u_regs.tw_host_wdata[23]``
shift, slow        removal      +1.348     ``rst_n`` to the core reset synchronizer
shift, fast        hold         +0.107     as in ``func``
=================  ===========  =========  =====================================================================

The gating checks alone were read in OpenSTA sessions of our own on sign-off's database, parasitics, Liberty files and
SDC, one mode and corner at a time, with every ``sg13g2_slgcp_1`` ``GATE`` pin as the endpoint (67 gates):

=================  ==============  ===========================================================================
Mode, corner       Slack (ns)      Worst gating check
=================  ==============  ===========================================================================
func, slow         +3.897 setup    ``u_outpass.state_q[2]`` to the FFT gate, an enable from another unit
func, slow         +0.746 hold     ``u_pilot.u_cpilot.access_q`` to that macro's read gate
func, fast         +8.194 setup    the FFT gate
func, fast         +0.240 hold     the continual-pilot macro's read gate; the deinterleaver's upper read gate
                                   +0.297
shift, slow        +32.786 setup   the FFT gate at the 40 ns period
shift, fast        +0.240 hold     as in ``func``
=================  ==============  ===========================================================================

Flow against sign-off
---------------------

=======================================  ===========  ==========
Figure                                   Setup (ns)   Hold (ns)
=======================================  ===========  ==========
Global route (estimate)                  +0.421       +0.134
Routed, flow's extraction                +0.713       +0.025
After the ECO round, flow's extraction   +0.711       +0.107
Sign-off                                 +0.711       +0.107
=======================================  ===========  ==========

With the same Liberty files the flow's final figures equal sign-off's to the picosecond. Latency-1 to latency-3 had
been 0.16 to 0.33 ns apart on setup. Routing still takes hold down by about 0.11 ns from the global-route estimate
(+0.134 to +0.025 ns), so the ECO round's 17 hold buffers remain.

Clock tree
----------

=============================  ====================  ====================  ==============================
Figure                         Release 1.0 (eco-3)   Release 1.1           Release 1.2 (latency-4)
                                                     (power-3)
=============================  ====================  ====================  ==============================
Tree buffers                   1,753 ``buf_16``      1,717 buffers and     1,738 buffers (``buf_2``
                                                     158 delay             leaves, ``buf_8`` and
                                                     ``buf_16``            ``buf_16`` trunk)
Delay cells                    not read              228, 2.45 mW          100, 0.23 mW
Clock gates                    2                     67                    67
Tree power (mW, workload)      19.02 + 1.17          6.49 + 0.08           4.00 + 0.08
Mean arrival (sign-off, slow)  2.98 ns               4.589 ns              2.813 ns
Branch spread, slow / fast     not read              not read              0.191 / 0.123 ns
Port skew, slow                0.16 ns               0.370 ns              0.112 ns
Clock slew, typical            78 ps                 125 ps                129 ps
Lead, slow / fast              1.504 / 0.662 ns      1.725 / 0.765 ns      1.398 / 0.600 ns
=============================  ====================  ====================  ==============================

The delay cells left in the tree all balance branches from the leaves up, one on the input of a whole branch each:
56 ``sg13g2_buf_2`` (0.107 mW), 16 ``sg13g2_dlygate4sd1_1`` (0.018 mW), 10 ``sg13g2_dlygate4sd2_1`` (0.032 mW)
and 18 ``sg13g2_dlygate4sd3_1`` (0.077 mW), from sign-off's ``power/instances.tsv``. None is an ``sg13g2_buf_16``,
and the register root took no delay cell, since the balanced tree already led the macros by 1.549 ns at the clock
tree stage. ``scripts/clock_report.tcl`` puts the ``clk`` register leaves between 2.603 and 3.343 ns (late, slow)
and the 68 branch means (67 gates and the free tree) between 2.770 and 2.962 ns; the earliest branch is the
continual-pilot macro's read gate, the latest a symbol buffer port's gate.

Power
-----

From sign-off's ``power/instances.tsv`` through ``scripts/power_table.py``; release 1.0's figures are those of
``runs/power-3.rst``.

======================  ======================  ======================  ======================
Group                   Release 1.0 (mW)        power-3: cells, mW      latency-4: cells, mW
======================  ======================  ======================  ======================
Clock gates             (in other logic)        67, 0.08                67, 0.08
Clock tree buffers      1,753, 19.02            1,717, 4.04             1,738, 3.77
Clock tree delay cells  not read                228, 2.45               100, 0.23
Dummy clock loads       577, 1.17               none                    none
Flops                   7,125, 14.96            7,166, 5.00             7,166, 5.02
Other logic             3.74                    3.33                    3.24
SRAMs                   8, 2.06                 8, 1.97                 8, 1.97
Total                   40.96                   16.87                   14.32
======================  ======================  ======================  ======================

==============  ======================  ======================
Unit (flops)    power-3: flops, mW      latency-4: flops, mW
==============  ======================  ======================
FFT engine      2,781, 2.37             2,781, 2.37
Symbol buffer   837, 0.79               837, 0.79
Pilot unit      1,291, 0.58             1,291, 0.58
Capture         245, 0.33               245, 0.35
Output pass     678, 0.24               678, 0.24
AHB slave       91, 0.18                91, 0.18
Deinterleaver   578, 0.17               578, 0.17
Twiddle         128, 0.16               128, 0.16
Cell output     294, 0.08               294, 0.08
Registers       156, 0.06               156, 0.06
BIST            79, 0.02                79, 0.02
==============  ======================  ======================

Sign-off's own groups: 14.32 mW in all, clock network 4.15 mW, sequential 5.02, combinational 3.18, SRAMs 1.97;
internal 9.61 mW, switching 4.68 mW, leakage 0.03 mW. The tree's 100 delay cells take 0.23 mW where release 1.1's
delay buffers took 2.45 mW, and that is most of the 2.55 mW saved. The goal ``power_mw`` is at most 28.0 and release
1.2's target at most 15.0.

What was not done
-----------------

The ECO round added 40 cells against a target of 30; the four attempts are in the README's open items. The hand-off
parent clocked 2.9 ns late still misses output hold (integration notes, Clocks), as in every release; the balanced
parent passes.

Release run
-----------

``signoff run signoff/crozon_fep.toml --release`` at 6240672, which adds this run's record, ``runs/signoff.csv`` and
documents to d886a60, in a clean clone of it with this run's build, gave SIGNOFF PASS: 31 checks passed, ``record``
(16 of 16 figures) among them; ``frozen``, ``levels`` and ``faults`` not applicable. It left out the kit's extra DRC
rules, as the tool does for a release of over 10,000 cells; ``make signoff`` had run and passed them. It took
49 minutes, while CI shared the machine. CI (``.ci/run`` in a clean clone of 6240672 with an empty HOME) passed in
1,087 s.
