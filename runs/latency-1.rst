latency-1: the first whole run with the latency tree
======================================================

``make eco-gds`` in a clean checkout of 88c0d98 from an empty ``build/`` on eight threads. Synthesis and placement ran
at 88c0d98. The clock tree stage and everything after it ran again once 844fbe3 (tree B of ``runs/cts-latency.rst``:
``buf_8`` roots, padding from the slowest delay cell) and 3abf435 (the ECO round's SDC order and hold rule) had been
pulled in, since their inputs changed. The RTL is release 1.1's. After the ECO round only part of sign-off was run,
since the run missed targets that no later check could mend: ``signoff run --only`` with the layout, timing, power
and ``goals`` checks, on the database as the flow left it. The hand-off views were not rebuilt, so ``rebuilt`` was
not run, and ``goals`` had no bench figure. DRC, LVS, the benches, gate-level simulation, equivalence, crossings and
the mutant check were not run.

.. image:: latency-1.png

Global-route congestion of the routed database before the ECO round, with no overflow on any layer:

.. image:: latency-1-congestion.png

Result
------

Sign-off (``--only``): 17 checks passed, ``clocks`` failed on clock slew, and ``goals`` could not read the bench's
figure, which this run did not measure. Every other check it ran passed, ``slack``, ``electrical``, ``power``, ``ir``
and ``sdc`` among them.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 165.67 ps (at most 150), u_mbist.select_hold$_DFF_P_/CLK; 13 of 7166 pins over
   pass port_skew/func/slow_1p08V_125C/clk: 0.24885 ns (at most 0.5), u_symbuf.g_port[2].bm_q[3]$_DFF_P_/CLK at 3.055, mean 2.807
   pass setup/func/slow_1p08V_125C: 0.81175 ns (at least 0), cell_ready to u_cellout.cell_i[8]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.10731 ns (at least 0), u_fft.u_butterfly.z2_re[5]$_DFF_P_/Q to u_fft.u_butterfly.z2_re[4]$_DFF_P_/SCD
   pass total: 13.97 mW on the run test=workload, mode func, corner typ_1p20V_25C

==========================================  ====================  ====================  ==========================
Target of release 1.2                       Release 1.1 (power-3)  latency-1            Met
==========================================  ====================  ====================  ==========================
Mean ``clk`` arrival, slow (sign-off)       4.589 ns              2.807 ns              yes (at most 3.2)
Mean late arrival, slow (clock report)      4.869 ns              2.976 ns              yes
Branch means' spread, slow / fast           0.474 / 0.333 ns      0.451 / 0.181 ns      no (at most 0.25)
Lead, slow / fast                           1.764 / 0.751 ns      1.547 / 0.634 ns      yes
Port skew, slow / typical / fast            0.370 / 0.224 / 0.186  0.249 / 0.154 / 0.102  yes
Clock slew, typical                         125 ps                166 ps                no (sign-off's 150 ps)
``buf_16`` delay buffer chains              158 cells             none                  yes
``power_mw``                                16.87 mW              13.97 mW              yes (at most 15.0)
Worst setup, ``func`` slow                  +0.326 ns             +0.812 ns             yes (at least 0.60)
``cell_ready`` setup                        +0.326 ns             +0.812 ns             yes (at least 0.708)
Worst hold, both modes, every corner        +0.111 ns             +0.107 ns             yes (at least 0.10)
Hold buffers                                2.64%                 1.31% (925 cells)     yes (at most 2.0%)
ECO round                                   206 cells, 1,024 nets  323 cells, 1,173 nets  no (30 cells, 200 nets)
Flow's final figures against sign-off       +0.124 / +0.096 ns    +0.654 / +0.100 ns    hold yes, setup no (0.158)
==========================================  ====================  ====================  ==========================

The branch spreads and late means are ``scripts/clock_report.tcl`` on the ECO round's database with the flow's
extraction; release 1.1's come from the same script on power-3's database and its flow extraction (its record gives
1.725 and 0.765 ns of lead from the same database).

Clock tree
----------

The tree is tree B. After the ECO round the latest branches are the west ones:

.. code-block:: text

   branch u_capture.u_cg_sample.u_cell                              203 registers    3.277
   branch u_symbuf.g_port\[2\].u_cg_port.u_cell                     142 registers    3.263
   branch u_symbuf.u_sbuf0_lo.u_cg_read.u_cell                       64 registers    3.260
   ...
   clk branches: 68 (67 gates and the free tree), means from 2.806 to 3.258 ns, spread 0.451 ns

These branches were within 0.10 ns of the others at the clock tree stage. Their long Metal5 wires came out with
more than twice the capacitance that the estimate gave them (``runs/cts-latency.rst``), so they arrive up to 0.55 ns
late. The fix, an estimate taken from this run's extraction, is run latency-2.

Sign-off's clock slew miss is on 13 registers of the BIST unit, whose 75 registers are spread over the core: a
``buf_2`` leaf drives a long wire (0.255 ns at the slow corner). The flow has no clock slew limit of its own, and
release 1.1's leaves kept 125 ps. Since ef8a221 the tree hook sizes up a tree buffer whose loads see more than
0.30 ns at the slow corner in its estimate, and splits the loads of one that is already an ``sg13g2_buf_16`` (run
latency-3).

Power
-----

From sign-off's ``power/instances.tsv`` through ``scripts/power_table.py``:

======================  ======================  ======================
Group                   power-3: cells, mW      latency-1: cells, mW
======================  ======================  ======================
Clock gates             67, 0.08                67, 0.08
Clock tree buffers      1,717, 4.04             1,736, 3.47
Clock tree delay cells  228, 2.45               88, 0.19
Flops                   7,166, 5.00             7,166, 5.00
Other logic             3.33                    3.26
SRAMs                   8, 1.97                 8, 1.97
Total                   16.87                   13.97
======================  ======================  ======================

Release 1.1's delay cells were the builder's 158 ``buf_16`` (2.36 mW) and 70 levelling and lead cells. This run's
are 86 padding cells of the balancing and two ``buf_2`` of the root delay. Sign-off's own clock group is 3.79 mW
(6.62 in power-3). The flops' power is unchanged, since it is their own clock pins and data.

Timing through the flow
-----------------------

====================================  =================  =================
Stage (flow's figures, flow mode)     Setup WNS (ns)     Hold WNS (ns)
====================================  =================  =================
After the tree and its repair         +0.32              +0.10
Global route                          +0.163             +0.100
Routed, flow's extraction             +0.278             -0.281
After the ECO round                   +0.654             +0.100
Sign-off (``func``)                   +0.812             +0.107
====================================  =================  =================

The routed design lost 0.38 ns of hold against global route, on scan paths into the late west branches. The ECO
round then added 33 repair buffers, 271 hold buffers (281 endpoints, no hold left), 14 repair buffers after them and
resized 5 cells; 1,173 nets were routed again. Its setup repair to 0.65 ns left +0.676 ns. The flow's final setup
figure (+0.654 ns) is 0.16 ns under sign-off's, because the flow's mode also times scan and test paths that neither
of sign-off's modes has at that period. Hold agrees within 0.01 ns.

What was not run: DRC, LVS, the benches and gate-level simulation, equivalence, crossings, mutants, the hand-off views
and ``rebuilt``, and the project's own scan and reset simulations. The hold-buffer and clock-arrival checks were run.
