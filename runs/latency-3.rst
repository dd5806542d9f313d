latency-3: clock slew repair in the tree hook
=============================================

``make eco-gds`` in a clean checkout of ef8a221, with synthesis and placement taken from latency-2's build (their
inputs equal in content), then ``make handoff-views`` and ``signoff run --only`` with the same checks as latency-2.
The change against latency-2 is the third attempt at the branch spread and the first at the clock slew: the tree hook
sizes up any tree buffer whose loads see more than 0.30 ns at the slow corner in its estimate, and splits the loads of
an ``sg13g2_buf_16`` that still does (plan, Clock trees, Balancing step 7). On this placement it split four nets, the
trunk towards the middle of the core and the ``cpilot`` macro column among them, and sized up one buffer.

.. image:: latency-3.png

Global-route congestion of the routed database before the ECO round, with no overflow on any layer:

.. image:: latency-3-congestion.png

Result
------

Sign-off (``--only``): 18 checks passed, ``rebuilt`` among them (4 of 4, the views of this run's database);
``clocks`` failed on clock slew once more, and ``goals`` had no bench figure, as before.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 160.13 ps (at most 150), u_capture.last_l[8]$_DFF_PN0_/CLK; 8 of 7166 pins over
   pass port_skew/func/slow_1p08V_125C/clk: 0.11633 ns (at most 0.5), u_symbuf.g_port[2].bm_q[3]$_DFF_P_/CLK at 2.802, mean 2.686
   pass setup/func/slow_1p08V_125C: 0.66207 ns (at least 0), u_fft.tag_final_stage_q[5]$_DFF_P_/Q to u_fft.u_opfile.g_entry[12].value_q[7]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.10833 ns (at least 0), u_fft.u_butterfly.z2_re[5]$_DFF_P_/Q to u_fft.u_butterfly.z2_re[4]$_DFF_P_/SCD
   pass total: 14.38 mW on the run test=workload, mode func, corner typ_1p20V_25C

==========================================  ====================  ====================  ====================  ========
Target of release 1.2                       latency-1             latency-2             latency-3             Met
==========================================  ====================  ====================  ====================  ========
Mean ``clk`` arrival, slow (sign-off)       2.807 ns              2.595 ns              2.686 ns              yes
Mean late arrival, slow (clock report)      2.976 ns              2.756 ns              2.852 ns              yes
Branch means' spread, slow / fast           0.451 / 0.181 ns      0.278 / 0.119 ns      0.239 / 0.132 ns      yes
Lead, slow / fast                           1.547 / 0.634 ns      1.418 / 0.602 ns      1.363 / 0.567 ns      yes
Port skew, slow / typical / fast            0.249 / 0.154 / 0.102  0.097 / 0.077 / 0.062  0.116 / 0.098 / 0.079  yes
Clock slew, typical                         166 ps                161 ps                160 ps                no
``power_mw``                                13.97 mW              14.28 mW              14.38 mW              yes
Worst setup, ``func`` slow                  +0.812 ns             +0.922 ns             +0.662 ns             yes
``cell_ready`` setup                        +0.812 ns             +0.922 ns             +0.84 ns (flow's      yes
                                                                                        extraction)
Worst hold, both modes, every corner        +0.107 ns             +0.107 ns             +0.108 ns             yes
Hold buffers                                1.31%                 1.23%                 1.19% (845 cells)     yes
ECO round                                   323 cells, 1,173 nets  193 cells, 704 nets   145 cells, 573 nets   no
Flow's final setup / hold                   +0.654 / +0.100 ns    +0.588 / +0.098 ns    +0.436 / +0.099 ns    hold only
==========================================  ====================  ====================  ====================  ========

Sign-off names only the worst path of each check. Its worst setup path is in the FFT (+0.662 ns), so ``cell_ready``
has at least that at sign-off; an OpenSTA session of our own on the flow's slow extraction gives it +0.84 ns
(``cell_ready`` to ``u_cellout.cell_i[2]``).

The balanced parent of ``make handoff`` passes at both corners with this run's models (``clk`` at 2.592 and 1.149
ns, hold +0.289 and +0.123 ns, the parent's own loops).

Clock slew
----------

The repair judged slew on its estimate, which reads the capture unit's leaf at 0.258 ns at the slow corner; the
extraction gives 0.266 ns, which is 160 ps at the typical corner. The BIST's leaf, the miss of latency-1, reads
0.294 ns in the estimate and 0.213 ns extracted, so one threshold on the estimate cannot tell the two apart by much.
0.30 ns caught neither leaf here. Since this run the threshold is 0.22 ns. On the same placement, at the clock tree
stage only, that setting split 9 nets and sized up 3 buffers in its three rounds; the capture unit's leaf then reads
0.202 ns, and the worst left are two registers of the BIST and the output pass on one free-tree leaf at 0.294 ns
(0.213 ns extracted in this run). The register mean rose to 3.200 ns in the estimate (branches 3.123 to 3.280 ns,
lead 1.488 ns). That setting has had no routing and no sign-off.

Clock tree
----------

The trunk's new buffer moved every branch about 0.3 ns later at the clock tree stage (mean 3.147 ns in the
estimate), and the routed mean came out 2.852 ns (late) at the slow corner, 0.3 ns under the estimate. The branches
spread 0.239 ns at the slow corner, under the 0.25 ns target for the first time:

.. code-block:: text

   clk register leaves      7073    2.599    2.852    3.368    0.769
   clk branches: 68 (67 gates and the free tree), means from 2.739 to 2.978 ns, spread 0.239 ns; free tree 2.859 ns
   branch u_symbuf.g_port\[2\].u_cg_port.u_cell                     142 registers    2.978
   earliest branch u_fft.u_cg_desc.u_cell

ECO round
---------

24 repair buffers, 106 hold buffers (no hold left), 9 repair buffers after them and 6 resized cells; 573 nets routed
again. The routed design before it had -0.064 ns of hold in the flow's extraction. The round's setup repair reached
+0.656 ns; sign-off then read +0.662 ns on the same endpoint group.

Power
-----

Sign-off's groups: 14.38 mW, clock network 4.21 mW, sequential 5.01, combinational 3.19, SRAMs 1.97. The trunk's
split and the sized-up buffers cost 0.10 mW over latency-2.

What was not run: DRC, LVS, the benches and gate-level simulation, equivalence, crossings, mutants, and the
project's scan and reset simulations.
