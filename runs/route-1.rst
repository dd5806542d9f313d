route-1: first routed pass and first whole sign-off
====================================================

The RTL of 419cd75 (frozen) through the whole flow on the 3,986.88 x 1,992.06 um outline, eight threads: synthesis,
floorplan, scan, placement with the hclk domain moved into the west zone, the clock tree with our own macro branch,
global and detailed routing with antenna repair, fill and GDS. The flow is that of 5b80b06, with the GDS list of
e9fec97; synthesis ran without ``flow/synth_registers.tcl``, which came after this run. The whole sign-off ran on this
database before the ECO round (record ``eco-1.rst``) and was stopped once its timing, layout and LVS results were in.

Before routing
--------------

Two runs on an earlier placement decided the clock structure and two fixes.

* A trial tree on a scratch copy of the placement gave a register mean 1.53 ns behind the latest macro clock pin at
  the slow corner and 0.71 ns at the fast one, with no delay cells needed, and global routing had no overflow.
* A fence region for the hclk domain made the placer diverge (``GPL-0307 RePlAce divergence detected``), so the
  domain is moved after global placement instead. It had been placed at x = 1,938 to 2,155 um, next to the core
  registers it talks to, and now lies in the west zone.
* ``signoff --only crossings,structure,equiv,gatesim,rtl`` on the clock-tree database found ``hresetn`` reaching 44
  registers of the bus state machine directly (``reset/rst_n: hresetn to u_ahb.ahb_rdata[0]: stage 1 of 2 ...``),
  while the SDC cut ``hresetn`` as an asynchronous input. The interface requires ``hresetn`` to be released in step
  with ``hclk``, and the state machine takes it directly to serve a transfer in the first cycle after the reset, so the
  SDC now times its recovery and removal like an AHB input (5b80b06), and the flow ran again from synthesis.
  The same run passed equiv (59 s) and gatesim (20 of 20 items, 18 minutes), and listed the three unread AHB inputs.

Flow figures
------------

=================================  ==============================================================
Stage                              Result
=================================  ==============================================================
Global placement                   7.5 min, 53% utilization after placement
Clock tree (hook included)         4.4 min; lead 1.527 ns slow, 0.699 ns fast; 620 hold buffers
After the tree (flow SDC)          setup +0.52 ns, hold +0.05 ns
Global route                       no overflow, 18.1% of capacity (Metal2 32.2%, Metal3 29.5%),
                                   6.03 m of wire; setup +0.05 ns; 117 hold buffers, 102 diodes
Detailed route                     23 min, 0 violations after four iterations; 30 antenna
                                   violations repaired in two more rounds
Final (flow extraction)            setup +0.51 ns; 54.3% utilization without fill
=================================  ==============================================================

Cells in the final database (flow report)::

    Macro                              8   3160834 um2
    Sequential cell                 6750    428672 um2
    Multi-Input combinational cell 54956    519742 um2
    Inverter                        6452     37090 um2
    Timing Repair Buffer            9358     82958 um2
    Clock buffer                    1816     80703 um2
    Clock inverter                   404      3409 um2
    Antenna cell                     146       795 um2
    Fill cell                     257174   3019047 um2

Sign-off
--------

``signoff run signoff/crozon_fep.toml -j 6`` on this database. Passed: lock, design, size, structure, placement,
equiv, antenna, grid, crossings, parasitics, corners, bench, constrained, clocks, exceptions, power, coverage,
macros, routing, ir, lvs (12 of 12 items), gatesim (20 of 20). The main DRC rules (front end, back end, wells) gave
no marker; three of the six extra-rule decks had finished without a marker when the run was stopped, and rtl and
mutants had not finished. Failed::

    FAIL  electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 26 pins over; worst place24499/A 3.14 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _173654_/Y 323.8 fF (at most 300)
        fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        40 of 42 items passed
        fail output_hold/func/fast_1p32V_m40C: -0.016833 ns (at least 0),
             u_ahb.ahb_rdata[8]$_DFFE_PN0P_/Q to scan_out[7]; 1 of 147 endpoints miss
    FAIL  sdc          22 of 23 items passed
        fail input_delay/func: hresetn: no [[timing.port]] gives input_ns

The worst slew is on the ``hresetn`` tree of the bus state machine: five ``sg13g2_buf_1`` placement buffers in
series with 1.3 to 1.6 ns slews, left from the placement before the hclk domain moved west. The scan chains were
stitched straight to their output ports, and the last flop of each chain also drives its own logic. The hold miss is
the hclk chain's last flop driving ``scan_out[7]`` with no cell between. ``hresetn`` lacked a port budget in the
configuration once the SDC timed it.

Fixes
-----

* ``flow/eco.tcl`` (the ``eco`` stage): a buffer at each scan output, ``repair_design`` with 20% slew and capacitance
  margin, hold repair, and the touched nets routed again (record ``eco-1.rst``).
* ``[[timing.port]]`` for ``hresetn`` in ``func``, with the AHB budget of 10 ns.

Own checks on this database
---------------------------

* ``check_floorplan``: every target held; 54.3% utilization without fill, eight chains (951, 951, 950, 951, 950, 951,
  950 flops on ``clk``, 96 on ``hclk``). Chains are now traced through hold delay cells, which the first version of
  the check stopped at.
* Scan shift (Verilator): every chain shifts a pattern with the traced delay. Reset (Icarus, four-state, 100 ns
  reset): the six control outputs are known in every checked cycle.
* Hold buffers: 737 cells, 12,035 um2, 1.04% of the 1,153,002 um2 of cell area. The clock tree is 2,232 cells and
  7.3% of it.
* Clock report (one corner per session, flow SPEF): register mean over the latest macro pin 1.534 ns slow and
  0.704 ns fast; skew at the ``clk`` port registers 0.191 ns slow, 0.117 ns fast.

Not checked
-----------

rtl and mutants did not finish on this database, and three extra DRC decks were stopped. The netlist-to-RTL
comparison on the clock-tree database of the first pass failed on register pairing (3,273 of 6,259 registers not
shown equal, 1,187 RTL registers without a partner); ``flow/synth_registers.tcl`` fixes that on a synthesized
database and is not yet through the back end.
