place-2: first placement of the committed RTL
=============================================

Commit 419cd75, ``make place`` (synthesis, floorplan on the first 3,850 x 1,924 um outline, power grid, scan flops,
global placement with timing, placement repair, detailed placement), four threads. Figures from ``make
place-report`` and ``make check-floorplan``. The picture is ``place-2.png``.

.. image:: place-2.png
   :width: 600

Cause and fix
-------------

The run before it (place-1, same RTL apart from comments, at the specification's first tester budget) ended at
-0.378 ns. Every failing endpoint was a scan chain output: the chain ends are far from the south-west scan pins, and
a 10 ns output budget in ``func`` left 0.78 ns of an 11.1 ns cycle. The chain ends carry nothing that is read at
speed, so the specification now gives scan ports the 5.0 ns at-speed budget of the BIST port in ``func`` and keeps
the tester's 10 ns in ``shift`` (interface, Timing budgets). No functional path failed in place-1 (worst +0.19 ns,
``u_fft.u_cmul1`` products). We did not keep place-1's picture.

===============================  ==============  ==============
Figure                           place-1         place-2
===============================  ==============  ==============
Setup WNS, slow corner           -0.378 ns       +0.722 ns
Setup TNS                        -2.21 ns        0.00 ns
Worst endpoint                   scan_out[0]     cell_ready to cell output registers
Utilization, macros counted      57.0%           57%
===============================  ==============  ==============

The worst path now is the one the review flagged (R9): ``cell_ready`` arrives 7.22 ns into the cycle and reaches
the cell output registers through a NAND pair and four placement buffers, 9.72 ns, with 0.72 ns to spare::

    7.222    7.222 v input external delay
    0.586    7.918 v _231678_/Y (sg13g2_nand2b_1)      fanout 2, 0.78 ns slew
    1.264    9.468 ^ place27227/X (sg13g2_buf_1)       four buffers in series
    0.254    9.722 ^ _232140_/X (sg13g2_a21o_1)
   10.443          data required time
    0.722          slack (MET)

Hold reads -0.628 ns with ideal clocks, on the macro data inputs; the early macro branch of the clock tree is meant
to cover that (specification, Timing plan) and has not been built.

Cell counts in the placed database::

    logic                  48711       474019 um2
    buffer or inverter     14880       102949 um2
    scan flop               6750       428670 um2
    tie                     6245        45324 um2
    clock gate                 2           62 um2
    macro                      8      3160834 um2

``check_floorplan`` held every target: macro rows and orientations, halos, pin sides, eight chains (seven on
``clk`` with all 6,654 core flops between them, one on ``hclk`` with 96), signals on Metal2 to Metal5, supply pins
on TopMetal1. ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing (32,470 timed endpoints, 14 exceptions).

Not checked
-----------

No clock tree, routing or extraction, so these slacks are placement estimates. Fast-corner and ``shift`` timing were
not run in the flow. Utilization is 57% against 53%; the outline is resized at RTL freeze. Logic spreads along the
whole channel rather than staying compact, and the 6,245 tie cells come from flops without a reset, since every IHP
flop has a reset pin.
