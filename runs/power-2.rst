power-2: the levelled tree through the ECO round
=================================================

The flow of 3440950, whose tree hook levels every gated branch with the free tree (``flow/clock_balance.tcl``), ran
from the clock tree on in a clean checkout of that commit. Synthesis and placement were those of power-1, copied
into the new build folder and kept by the flow because their inputs were equal in content; the RTL is that of
85b735a. The run went through the ECO round and the final report, and then only sign-off's ``clocks``, ``slack``
and ``electrical`` were run on its database, because a whole sign-off would have ended after this session had to
stop. It is therefore not a sign-off of release 1.1.

Clock tree
----------

After the tree builder, the free tree's 185 registers arrived at 5.628 ns at the slow corner (placement estimates)
and the gated branches between 5.1 and 5.5 ns. The hook put 66 delay cells (``sg13g2_buf_2``) ahead of 60 gates,
the FFT's gate first, in two passes:

.. code-block:: text

   clock_balance.tcl: free tree 185 registers at 5.628 ns, 67 gates
   clock_balance.tcl: pass 1 u_cg_fft.u_cell, 1638 registers at 5.106 ns: sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 ...
   clock_balance.tcl: 66 delay cells; every gated branch within 0.357 ns of the free tree

The branch left 0.357 ns away is one that arrives later than the free tree, which delay cells ahead of its gate
cannot mend. The lead then needed two ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_2`` ahead of the macro branch to
come under its fast-corner ceiling: 1.83 ns at the slow corner and 0.81 ns at the fast one after repair.

Timing and repair
-----------------

=====================================  ==========================  ===========================
Stage (flow, scaled capacitance)       Setup WNS (ns)              Hold WNS (ns)
=====================================  ==========================  ===========================
After the tree and its repair          +0.19                       +0.10
Global route                           +0.014                      +0.093
Detailed route                         -0.093                      -0.130 (``clk``, slow)
After the ECO round                    +0.124 (``clk``); -0.845 (``rst_n`` bound, flow mode only)                   +0.096 (``clk``, fast), +0.117 (``hclk``)
=====================================  ==========================  ===========================

The ECO round added 20 repair buffers and 186 hold buffers (power-1: 31 and 284), resized one cell and routed 1,024
nets again (power-1: 1,609).

Sign-off checks run
-------------------

``clocks`` passed all 16 items, ``slack`` all 42 and ``electrical`` all 19:

.. code-block:: text

   pass port_skew/func/slow_1p08V_125C/clk: 0.37037 ns (at most 0.5), u_capture.in_valid$_DFF_PN0_/CLK at 4.959,
        mean 4.589; 0 of 149 port registers over
   pass port_skew/func/typ_1p20V_25C/clk: 0.22441 ns (at most 0.5)
   pass port_skew/func/fast_1p32V_m40C/clk: 0.18579 ns (at most 0.5)
   pass slew/func/typ_1p20V_25C: 125.36 ps (at most 150)

Levelling took the port skew at the slow corner from 0.638 ns (power-1) to 0.370 ns. Sign-off's worst setup slack is
+0.326 ns in ``func`` at the slow corner, now on ``cell_ready`` to the cell output registers, and its worst hold
slack +0.111 ns at the fast corner; ``shift`` has +4.671 ns of setup.

Two weaknesses remain. The ``cell_ready`` path keeps +0.326 ns against +0.708 ns in release 1.0: the registers it
reaches sit on a tree that is now about 4.6 ns deep at the slow corner instead of 3.0, and 5% of derate on the
uncommon part of that depth costs more. The plan asked that this path not get longer, so it is listed. The flow's own
timing also shows -0.845 ns on the 11.1 ns bound from ``rst_n`` after the ECO round. That bound holds only in the
flow's mode, where ``scan_mode`` is free and ``rst_n`` reaches every flop through the synchronizers' bypass; the
round's hold buffers on that tree, which the new hold relation asks for, lengthen it. Sign-off's modes do not have
that path (``func`` holds ``scan_mode`` low, and ``shift`` has no bound at its 40 ns period), so ``slack`` passes,
but the flow's mode should time the bypass only as ``shift`` does.

Not run: power (the delay cells and the later tree add a little to power-1's 16.78 mW; not measured), DRC, LVS and
the rest of sign-off, the project's own checks, and the views.
