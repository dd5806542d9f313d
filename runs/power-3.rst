power-3: the run that signs release 1.1 off
============================================

``make signoff`` in a clean checkout of 166a178 on eight threads. That commit adds to
3440950's flow only the hand-off views of its database, run records and documents. Its build folder was given
the flow stages of run power-2 (3440950, ``runs/power-2.rst``), whose inputs equal 166a178's in content: synthesis
and placement were built in run power-1 from 8721a0c, the clock tree, routing, final report and ECO round in
power-2. ``make signoff`` kept every stage on its content hash (the log says "inputs unchanged" for each, from
synthesis to ``eco-gds``), rebuilt the hand-off views and checked them, and ran the whole sign-off with ``--record``
and the project's own checks. That took 86 minutes (5,182 s): 80 minutes of sign-off, of which the kit's DRC
rules with the extra ones took most, and 6 minutes of own checks. A second clean checkout (run power-3-clean) built every
stage from an empty ``build/`` on eight threads beside it, as a check that the kept stages are what a clean build
gives; it is described at the end. The RTL is
that of 85b735a. This run's database is power-2's, so its layout, flow figures and ECO round are those of
``runs/power-2.rst``.

.. image:: power-3.png

Global-route congestion of the routed database before the ECO round (``final_congestion`` of the flow's final
report), with no overflow on any layer:

.. image:: power-3-congestion.png

Result
------

Sign-off: **SIGNOFF PASS**, 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` wrote 14 figures to ``runs/signoff.csv``). ``signoff/pending`` was empty. Passed: ``lock``,
``rebuilt`` (4 of 4), ``design``, ``size``, ``placement``, ``structure``, ``antenna``, ``parasitics``,
``electrical`` (19 of 19), ``crossings``, ``slack`` (42 of 42), ``corners``, ``grid``, ``equiv``, ``bench`` (16 of
16), ``clocks`` (16 of 16), ``constrained``, ``exceptions``, ``sdc``, ``rtl``, ``coverage``, ``macros``,
``routing``, ``power``, ``ir``, ``lvs`` (12 of 12), ``gatesim`` (24 of 24), ``mutants``, ``drc`` (862 rules of
the main and extra decks, nothing found; density not checked) and ``goals`` (4 of 4, ``power_mw`` among them).

The project's own checks all passed on the final database, and each planted failure failed:

* floorplan and scan targets: utilization 54.8% (target 53% within 3 points), macros, halos, 252 pins on their
  edges, 8 chains holding all 7,166 flops each in one clock, routing layers;
* scan shift: all eight chains shift (1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010 and 93 flops);
* four-state reset: every control output known after reset;
* hold buffers: 1,926 cells, 31,451 um2, 2.64% of the cell area (limit 8%; power-1 2.93%, release 1.0 1.36%);
* clock arrivals: lead of the register mean over the latest macro clock pin 1.725 ns at the slow corner (at
  least 1.25) and 0.765 ns at the fast one (0.40 to 0.90).

Timing
------

Worst paths of each mode and corner, sign-off's own extraction (``slack`` items):

=================  =========  =========  ======================================================================
Mode, corner       Check      Slack      Path and what limits it
=================  =========  =========  ======================================================================
func, slow         setup      +0.326     ``cell_ready`` to ``u_cellout.cell_i[7]``: the port budget of 7.22 ns,
                                         one ECO hold cell at the port and the tree's derate (below)
func, slow         hold       +0.205     ``u_symbuf.g_port[2].din_q[39]`` to an operand file scan input
func, slow         recovery   +3.407     ``rst_n`` to the core reset synchronizer
func, typical      setup      +1.624     ``cell_ready`` to ``u_cellout.cell_i[7]``
func, fast         hold       +0.111     ``u_pilot.u_cmul.high_ii_q[16]`` to ``high_ii_q[20]`` (scan input)
func, fast         removal    +0.382     ``hresetn`` to the bus reset synchronizer
func, fast         out. hold  +0.153     ``u_ahb.ahb_rdata[24]`` to ``scan_out[7]``
shift, slow        setup      +4.671     ``u_ahb.hold_wdata[3]`` to ``u_regs.cp_count[2]``
shift, slow        removal    +1.686     ``rst_n`` to the core reset synchronizer
shift, fast        hold       +0.111     as in ``func``
=================  =========  =========  ======================================================================

The hold figures at the fast corner (+0.111 ns) sit at the flow's repair margin of 0.1 ns plus what sign-off's own
extraction adds: the repair stops once a path has its margin, so the margin is what limits them. ``shift`` has no
setup path near its 40 ns period; its hold paths are those of ``func``, since the scan inputs are the same wires.
The removal of ``hresetn`` at the bus reset synchronizer (+0.382 ns, fast) is limited by the 0.6 ns uncertainty of
``hclk``.

Sign-off's ``slack`` items name the worst path of each check, and no gate's enable is among them. The gating checks
alone were read in an OpenSTA session of our own on sign-off's database, parasitics, Liberty files and SDC, one
mode and corner at a time, with every ``sg13g2_slgcp_1`` ``GATE`` pin as the endpoint (67 gates):

=================  ==============  ===========================================================================
Mode, corner       Slack (ns)      Worst gating check
=================  ==============  ===========================================================================
func, slow         +2.885 setup    ``u_outpass.state_q[0]`` to the output pass's dispatch gate; then the FFT
                                   gate from the pilot unit, +3.057
func, slow         +0.889 hold     the deinterleaver's upper read gate
func, fast         +7.647 setup    the FFT gate
func, fast         +0.323 hold     the deinterleaver's upper read gate; the cell output entry gates +0.355
shift, slow        +31.774 setup   the dispatch gate, as in ``func`` at the 40 ns period
shift, fast        +0.323 hold     as in ``func``
=================  ==============  ===========================================================================

In ``shift`` the gates are held open by ``scan_mode``, so their enables do not matter there; the checks stay timed.

``cell_ready`` keeps +0.326 ns against +0.708 ns in release 1.0, so this path got longer, against the plan (Gate
timing). Sign-off's path shows where the 0.38 ns went:

* One ECO hold cell, ``hold36657`` (``sg13g2_dlygate4sd3_1``), sits on the port's own net and takes 0.588 ns at the
  slow corner. The ECO round put it there for its 0.1 ns hold margin at the fast corner, where the port's hold
  check sets the reference register's early arrival against the capturing register's late one. Its delay at the
  fast corner is 0.231 ns; with it, the tightest ``cell_ready`` hold path had +0.29 ns in a timing of our own on the
  final database (the flow's fast-corner extraction), so without it that path would keep about +0.06 ns: the
  margin asked for some 0.04 ns, and the repair gave a whole delay cell, whose delay at the slow corner is 2.5
  times its delay at the fast one.
* The port budget counts from the register nearest the mean, here an FFT register behind the FFT gate, its
  balancing cells and eight of the tree builder's delay buffers. Its late arrival (4.818 ns) against the capturing
  register's early one (4.496 ns) costs 0.322 ns, the 5% derate on a tree that is 4.6 ns deep at the slow corner
  rather than 3.0 ns.

The cone from the port (eight cells after the hold cell) is the one that release 1.0 had. Neither cause is in the
RTL. The remedies are in the README's open items, for the next run.

Power
-----

Both columns come from sign-off's ``power/instances.tsv`` through ``scripts/power_table.py``. This run's script
puts the tree builder's latency-balancing delay buffers (``delaybuf_*``, 158 ``sg13g2_buf_16`` cells, 2.36 mW)
and the levelling cells of ``flow/clock_balance.tcl`` under the clock tree. Power-1's record had listed the delay
buffers under other logic, so its clock tree figure (4.04 mW) was 2.35 mW short. Release 1.0's figures, from a
``make signoff`` of 4cfe876 (plan, Power), name only the ``clkbuf_*`` cells as the tree.

======================================  ==========================  ==========================  ==========================
Group                                   Release 1.0 (cells, mW)     power-1 (cells, mW)         power-3 (cells, mW)
======================================  ==========================  ==========================  ==========================
Clock tree buffers and delay cells      1,753, 19.02 (``clkbuf``)   1,877, 6.39                 1,945, 6.49
Dummy clock loads                       577, 1.17                   none                        none
Clock gates                             2, (in other logic)         67, 0.08                    67, 0.08
Flops                                   7,125, 14.96                7,166, 5.00                 7,166, 5.00
Other logic                             3.74                        3.33                        3.33
SRAMs                                   8, 2.06                     8, 1.97                     8, 1.97
Total                                   40.96                       16.78                       16.87
======================================  ==========================  ==========================  ==========================

==============  ==========================  ==========================
Unit            Release 1.0 (flops, mW)     power-3 (flops, mW)
==============  ==========================  ==========================
FFT engine      2,765, 3.20                 2,781, 2.37
Symbol buffer   833, 3.17                   837, 0.79
Output pass     664, 2.33                   678, 0.24
Deinterleaver   576, 1.90                   578, 0.17
Capture         245, 1.07                   245, 0.33
Cell output     294, 0.96                   294, 0.08
Pilot unit      1,290, 0.75                 1,291, 0.58
Registers       156, 0.60                   156, 0.06
Twiddle         124, 0.47                   128, 0.16
BIST            79, 0.31                    79, 0.02
AHB slave       91, 0.18                    91, 0.18
==============  ==========================  ==========================

Sign-off's own groups: 16.87 mW in all (release 1.0: 40.96), clock network 6.62 mW (20.64), sequential 5.00 mW
(14.96), combinational 3.28 mW (3.30), SRAMs 1.97 mW (2.06); internal 11.69 mW, switching 5.16 mW, leakage
0.03 mW. The workload took 3.70 ms and 62.5 uJ. Power rose 0.09 mW from power-1, the 66 levelling cells
(0.10 mW). The goal ``power_mw`` is at most 28.0: this run is 11.1 mW under it.

Clock tree
----------

=============================  ====================  ========================================  ====================
Figure                         Release 1.0 (eco-3)   power-1                                   power-3
=============================  ====================  ========================================  ====================
Tree buffers                   1,753 ``buf_16``      1,877: ``buf_2`` leaves, ``buf_8``        1,945: as power-1,
                                                     trunk, ``buf_16`` roots, 158 delay        and 66 levelling
                                                     buffers, 42 fanout splits, macro branch   ``buf_2`` ahead of
                                                                                               60 gates
Dummy loads                    577                   none                                      none
Clock gates                    2                     67                                        67
Tree power (mW, workload)      19.02 + 1.17          6.39 + 0.08 (gates)                       6.49 + 0.08
Mean arrival (sign-off, slow)  2.98 ns               4.29 ns                                   4.589 ns
Port skew, slow                0.16 ns               0.638 ns (fails)                          0.370 ns
Port skew, typical / fast                            0.385 ns / n.a.                           0.224 / 0.186 ns
Clock slew, typical            78 ps                 122.6 ps                                  125.4 ps
Lead, slow / fast              1.504 / 0.662 ns      1.571 / 0.714 ns                          1.725 / 0.765 ns
=============================  ====================  ========================================  ====================

Power-3's figures are sign-off's ``clocks`` items (mean arrival midway between early and late, port skew, slew) and
``scripts/clock_report.tcl`` (lead, late arrivals with 5% derate). ``hclk``'s registers arrive at 0.556 ns at the
slow corner, 0.006 ns apart at its ports. ``scripts/clock_report.tcl`` puts the ``clk`` register leaves between
4.448 and 5.149 ns (late, slow) and 2.005 to 2.336 ns (fast).

The tree is deeper than release 1.0's by 1.6 ns at the slow corner. The small leaves and the ``buf_8`` trunk,
which the plan chose for power, are part of it. The tree builder's own balancing is another: it lengthens the free
branches towards the latest gated one (the FFT's registers sit behind two gates in series) with chains of
``sg13g2_buf_16`` delay buffers, up to 20 in one chain, 158 in all and 2.36 mW, a third of the tree's power. On the
branch that captures ``cell_ready``, 26 of them make 2.4 ns of the 4.5 ns from the ``clk`` pin to the register.
Release 1.0's database was not read for its delay buffers, so how much of the extra depth they add is not known. A
shallower tree would give back both power and the derate that ``cell_ready`` lost; this run does not try it.

ECO round
---------

The ECO round is power-2's: 20 repair buffers and 186 hold buffers added, one cell resized, 1,024 nets routed again
(power-1: 31 and 284, three resized, 1,609 nets; release 1.0's eco-3: 39 buffers, 2 hold buffers, three resized).
Of the hold buffers, the ones on scan paths between branches make most of them; the one on ``cell_ready`` is above.

Clean build and release run
---------------------------

Run power-3-clean: ``make handoff`` in a clean checkout of f2d862b from an empty ``build/`` on eight threads, then
the checkout moved to 166a178 (the views and documents only, no stage input) and ``make signoff`` there. Every stage
was built in this run, from synthesis to the ECO round; the ECO round again added 206 cells, resized one and routed
1,024 nets. The final netlist (``6_final.v``), the final DEF and the four committed views came out byte for byte
equal to power-3's, so the stages that power-3 kept are what a clean build gives at this thread count. Sign-off gave
SIGNOFF PASS with the same figures (``runs/signoff.csv`` identical), and every own check passed with its planted
failure failing. Flow, ECO round and views took 1 h 49 min (6,567 s), sign-off and own checks 1 h 41 min (6,045 s),
3 h 30 min in all, while power-3's sign-off, then the release run and CI, shared the machine.

Release run: ``signoff run signoff/crozon_fep.toml --release`` at 0e85748, which adds power-3's record to 166a178,
in power-3's checkout and build, gave SIGNOFF PASS: 31 checks passed, ``record`` (16 of 16 figures within 2%)
among them; ``frozen``, ``levels`` and ``faults`` not applicable. It left out the kit's extra DRC rules, as the tool
does for a release of over 10,000 cells; ``make signoff`` had run and passed them. It took 45 minutes.
