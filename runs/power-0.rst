power-0: first whole run of the gated RTL and the power tree
=============================================================

The RTL is that of 85b735a, with the clock gates of release 1.1 (plan, Power). The flow ran from an empty build at
85b735a with the tree of run cts-power (``sg13g2_buf_2`` leaves, ``sg13g2_buf_8`` trunk every 300 um), capacitance
scaled 1.12 and 0.88 at the slow and fast corners in every stage, and ``rst_n`` timed with its hold relation in the
flow's mode. It was stopped after the clock tree, when the macro lead came out at 3.04 ns at the slow corner and 1.33
ns at the fast one, over the specification's 0.90 ns ceiling. The same checkout then went on at ca86ad0, which adds
the fast-corner ceiling to the tree hook, and kept synthesis and placement by content. Its sign-off was stopped once
the checks below had reported, so it wrote no ``report.json`` and no record.

Clock tree
----------

The gates made the register tree slower. At the slow corner its mean arrival was 4.28 ns (``clock_arrival``) against
2.98 ns in release 1.0, and the tree hook's two ``sg13g2_dlygate4sd3_1`` ahead of the macro branch brought the lead
to 1.67 and 0.75 ns. The tree builder did not level the gated branches with the free tree:

.. code-block:: text

   f_u_fft.desc_clk                    n=   36 mean 3.99
   u_fft.u_opfile.g_entry[*].entry_clk n=  448 mean 4.10
   gclk_fft_regs                       n= 1619 mean 4.28
   u_capture.gclk_sample               n=  203 mean 4.35
   gclk_pilot                          n= 1184 mean 4.67
   f_u_outpass.clk_dispatch            n=  161 mean 4.80
   f_u_cellout.gclk_port               n=   59 mean 4.91
   u_deint.clk_queue                   n=  236 mean 5.00
   f_clk_regs (free tree)              n=  185 mean 5.11

These are routed arrivals at the slow corner by leaf net, from the final database and the flow's scaled extraction.
Sign-off's ``clocks`` check failed on port skew: ``u_capture.in_valid`` at 4.966 ns against a mean of 4.281 ns, 0.685
ns where 0.5 ns is allowed, with 28 of 149 port registers over. Clock slew at typical was 121.6 ps (limit 150).
Sixteen small gated branches and ``hclk`` had no trunk at a 300 um repeater distance, so their root buffer drove 16
or 32 leaf buffers, over the kit's fanout limit of 8 (``electrical``).

Timing and repair
-----------------

=====================================  ==========================  ===========================
Stage (flow, scaled capacitance)       Setup WNS (ns)              Hold WNS (ns)
=====================================  ==========================  ===========================
After the tree and its repair          +0.06                       +0.10
Global route                           -0.009                      +0.098
Detailed route                         +0.325                      -0.139 (scan paths, fast)
After the ECO round                    +0.257                      +0.074 (``clk``), +0.122
                                                                   (``hclk``)
=====================================  ==========================  ===========================

Sign-off's ``slack`` passed all 42 items. The ECO round added 34 repair buffers and 311 hold buffers, resized 2 cells
and routed 1,467 nets again, in 21 minutes. Its hold misses came from scan shift paths between gated and free
branches, whose routed clock wires differ from the global-route estimate by about 0.2 ns. It then left two
deinterleaver macro data pins at twice their slew limit, driven by hold delay cells over long wires, and two wire
buffers just over their capacitance limit, so ``electrical`` failed on those too.

Power
-----

``power`` passed: the per-instance table sums to 16.75 mW on the 2K workload, against 40.96 mW for release 1.0.

.. code-block:: text

   Group               power-0: cells, mW
   Clock gates         67, 0.08
   Clock tree buffers  1,677, 4.01
   Flops               7,166, 5.00
   Other logic         331,025, 5.70     (fill and tap cells included)
   SRAMs               8, 1.97

Passed as well: ``design``, ``size``, ``structure``, ``antenna``, ``placement``, ``crossings``, ``equiv``, ``bench``,
``grid``, ``parasitics``, ``corners``, ``coverage``, ``rtl``, ``constrained``, ``exceptions``, ``sdc``,
``routing``, ``macros``. ``rebuilt`` failed because the committed views are release 1.0's. DRC, LVS and the rest were
not reached.

Fixes that followed
-------------------

* Clock nets over the fanout limit are split by location after the tree (8721a0c).
* The ECO round repairs slew, capacitance and fanout again after its hold buffers (a22ee2d).
* The port skew needs the gated branches levelled with the free tree: delay cells ahead of each early gate, outer
  gates first (``flow/clock_balance.tcl``), see run power-1.
