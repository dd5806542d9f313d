power-1: whole run of release 1.1's design, before the gated branches were levelled
====================================================================================

``make signoff`` in a clean checkout of 8721a0c, from an empty ``build/``, on eight threads. The checkout was moved to
4876893 while detailed routing ran, before the ECO round started; that commit changes only the ECO round (a second
slew, capacitance and fanout repair after its hold buffers), the final report's electrical listing, a run table and
a report script. Every stage from synthesis on was built in this run. The RTL is that of 85b735a, the gated RTL of
release 1.1. Synthesis took 2 min, placement 15, the tree 7, global route 9, detailed route 30, the final report 7 and the ECO
round 20, 1 h 30 min in all. Sign-off started at 1 h 40 min and took 93 minutes, most of it the kit's extra DRC
rules; with the project's own checks the whole run took 3 h 17 min. The machine ran two other flows beside it.

.. image:: power-1.png

Global-route congestion (``final_congestion``), no overflow on any layer:

.. image:: power-1-congestion.png

Result
------

Sign-off: SIGNOFF FAIL, 28 checks passed; ``rebuilt`` and ``clocks`` failed. Passed: ``lock``, ``design``,
``size``, ``placement``, ``structure``, ``antenna``, ``grid``, ``crossings``, ``equiv``, ``bench`` (16 of 16),
``parasitics``, ``electrical`` (19 of 19), ``slack`` (42 of 42), ``corners``, ``rtl``, ``constrained``,
``exceptions``, ``sdc``, ``coverage``, ``macros``, ``routing``, ``power``, ``ir``, ``lvs`` (12 of 12), ``gatesim``
(24 of 24), ``mutants``, ``drc`` (main and extra rules, nothing found) and ``goals`` (``power_mw`` at most 28.0
among them). The project's own checks all passed on the final database: all eight chains shift (1,011, 1,010, 1,011,
1,010, 1,011, 1,010, 1,010 and 93 flops), no control output is unknown after reset, hold buffers are 2,142 cells,
34,978 um2, 2.93% of the cell area (limit 8%), and the lead is 1.571 ns at the slow corner and 0.714 ns at the fast
one. Each planted failure failed.

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.63817 ns (at most 0.5), u_capture.in_valid$_DFF_PN0_/CLK at 4.926,
        mean 4.288; 28 of 149 port registers over
   pass port_skew/func/typ_1p20V_25C/clk: 0.38475 ns (at most 0.5)
   pass slew/func/typ_1p20V_25C: 122.61 ps (at most 150)

Worst paths, sign-off's own extraction:

===============  =========  ==============================================================================
Mode, corner     Slack      Path
===============  =========  ==============================================================================
func, slow       +0.308     ``u_fft.tag_final_stage_q[5]`` to ``u_fft.u_opfile.g_entry[12].value_q[5]``
                            (setup; the operand file's write-back)
func, fast       +0.110     ``u_fft.u_butterfly.z2_re[0]`` to ``z2_re[8]`` (hold)
shift, slow      +4.922     setup
shift, fast      +0.110     hold; the removal of ``rst_n`` at the core reset synchronizer +0.257
===============  =========  ==============================================================================

``cell_ready`` to ``cell_valid`` is +0.29 ns in the flow's timing of the final database, against +0.708 ns in
release 1.0: the port budget counts from the port registers' mean, and ``cell_valid`` sits on the free tree,
0.6 ns off that mean. This path got longer, against the plan; the levelled tree moves the mean to the free tree.

Power
-----

Release 1.0's figures are those of a ``make signoff`` of 4cfe876 (plan, Power); power-1's come from sign-off's
``power/instances.tsv`` through ``scripts/power_table.py``. A tree buffer's figure includes the switching of the clock
net it drives, and a flop's the switching of its output.

======================================  ==========================  ==========================
Group                                   Release 1.0 (cells, mW)     power-1 (cells, mW)
======================================  ==========================  ==========================
Clock tree buffers                      1,753, 19.02                1,719, 4.04
Dummy clock loads                       577, 1.17                   none
Clock gates                             2, (in other logic)         67, 0.08
Flops                                   7,125, 14.96                7,166, 5.00
Other logic                             3.74                        5.68
SRAMs                                   8, 2.06                     8, 1.97
Total                                   40.96                       16.78
======================================  ==========================  ==========================

==============  ==========================  ==========================
Unit (flops)    Release 1.0 (flops, mW)     power-1 (flops, mW)
==============  ==========================  ==========================
FFT engine      2,765, 3.20                 2,781, 2.36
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

Sign-off's own groups are 6.52 mW for the clock network (release 1.0: 20.64), 5.00 mW sequential (14.96), 3.29 mW
combinational (3.30) and 1.97 mW for the SRAMs (2.06); 11.63 mW is internal power and 5.12 mW switching. Its clock
network holds more than the tree buffers of the table above (4.04 mW), so the table's "other logic" is not
sign-off's combinational group, which did not change. Each unit whose load duty is low lost between two thirds and
nine tenths of its register power. The FFT engine keeps the most, since its pipelines load in every busy cycle.

Clock tree
----------

=============================  ====================  ====================
Figure                         Release 1.0 (eco-3)   power-1
=============================  ====================  ====================
Tree buffers                   1,753 ``buf_16``      1,719 (``buf_2`` leaves, ``buf_8`` trunk, ``buf_16`` roots,
                                                     42 fanout splits, macro branch and its delay cells)
Dummy loads                    577                   none
Clock gates                    2                     67
Tree power (mW, workload)      19.02 + 1.17          4.04 + 0.08 (gates)
Latency, slow (mean)           2.98 ns at typical    4.29 ns at the slow corner (port registers)
Port skew, slow                0.16 ns               0.638 ns (fails)
Clock slew, typical            78 ps                 122.6 ps
Lead, slow / fast              1.504 / 0.662 ns      1.571 / 0.714 ns
=============================  ====================  ====================

The gates deepened the register tree, and the tree builder did not level the gated branches with the free tree
(run power-0 lists the arrivals by branch). The free tree's port registers in the capture unit are the latest, at
4.93 ns against a mean of 4.29 ns.

Flow and ECO round
------------------

=====================================  ==========================  ===========================
Stage (flow, scaled capacitance)       Setup WNS (ns)              Hold WNS (ns)
=====================================  ==========================  ===========================
After the tree and its repair          -0.03                       +0.10
Global route                           +0.060                      +0.099
Detailed route                         -0.020                      -0.195 (``clk``, slow)
After the ECO round                    +0.078                      +0.084 (``clk``, fast),
                                                                   +0.120 (``hclk``)
=====================================  ==========================  ===========================

Global routing had no overflow (19% of the routing resource used). The ECO round added 31 repair buffers and 284 hold
buffers, resized 3 cells and routed 1,609 nets again, in 20 minutes; release 1.0's last ECO round (eco-3) added 39
buffers and 2 hold buffers and resized 3 cells, with the ``rst_n`` delay cell. Its second repair after the hold
buffers found 4 slew and 6 capacitance misses and fixed them with 11 buffers, so ``electrical`` passed where power-0
failed it. The hold misses after detailed routing are scan shift paths between gated and free branches, whose routed
clock wires add about 0.2 ns of skew over the global-route estimate; the flow's own figures at global route were
within 1 ps of its margin, so the scaling of fix 3 holds, and what is left for the ECO round is that skew.

The flow's three fixes are in this run. ``rst_n`` keeps its hold relation in the flow's mode, and sign-off found the
removal at the core reset synchronizer met in ``shift`` at the fast corner by +0.257 ns without the delay cell
(-0.016 ns in eco-2). The flow's capacitance is scaled as sign-off scales it, and the flow's last figure after the ECO
round (+0.078 ns setup, +0.084 ns hold) reads as sign-off's do (+0.308 and +0.110 ns). The ``hclk`` hold path of release 1.0
keeps +0.120 ns of its 0.1 ns margin plus uncertainty, where eco-3 kept +0.026 ns.

What failed and what follows
----------------------------

* Port skew (``clocks``) at the slow corner, 0.638 ns against 0.5 ns. The tree hook now levels every gated branch
  with the free tree (3440950, ``flow/clock_balance.tcl``). Run power-2 took it through the ECO round.
* ``rebuilt``: the committed views are release 1.0's. They are committed from the run that signs release 1.1 off,
  which then runs ``make signoff`` again at that commit with its stages kept.
* ``cell_ready`` lost 0.42 ns of slack (above), and the hold buffers doubled to 2,142 (2.93%), most of them from the
  ECO round on scan paths between gated and free branches. Both follow from the unlevelled tree.
* ``runs/signoff.csv`` was not updated from this run, since it is not the run that signs the release off.
