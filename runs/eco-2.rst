eco-2: the first whole run of the changed RTL, and the sign-off misses it left
=============================================================================

``make eco-gds`` from a clean checkout of 635c9b5 on eight threads, then ``make signoff`` at 3b98ac5 (the same flow
inputs with the hand-off views added). This is the first run to take the RTL of 82b0581 (P2 and closing symbols,
reserved carriers, the BIST reset fix, the 2K odd-symbol wiring) and ``flow/synth_registers.tcl`` through the back
end, with the scan outputs buffered in the scan stitch and slew, capacitance and hold repaired with margin after
global route. The picture is ``eco-2.png``, drawn from the GDS by ``flow/picture_gds.py``.

.. image:: eco-2.png
   :width: 600

Flow
----

The flow ran from synthesis to the ECO round's GDS in about an hour, 19 minutes of it in detailed routing.

==========================  ===========================================================================
Stage                       Figures
==========================  ===========================================================================
Global route                overflow 0; usage 32.5% on Metal2, 30.1% on Metal3, 11.8% on Metal4, 12.3% on
                            Metal5; worst slack +0.078 ns after ``flow/after_global_route.tcl``
Detailed route              0 violations after the last pass, 0 antenna violations, 527,137 vias
Final report (flow)         worst slack +0.24 ns, TNS 0, 55% utilization
ECO round (``flow/eco.tcl``)  no scan output left to buffer; 18 buffers in 13 nets (1 slew, 11 fanout, 1
                            capacitance), 2 hold buffers, 67 nets routed again; 4 antenna violations
                            mended with 6 diodes; 0 router violations
==========================  ===========================================================================

The congestion map after global route shows no overflow. Demand is highest in the logic between the two macro rows
west of the centre and in the column of logic that runs north and south past the two small macros, and it stays
under capacity there. No scan output was left without its buffer and the ECO round found no slew miss on the reset tree, which
eco-1 had to mend there. Its hold repair found two endpoints, both scan inputs of deinterleaver flops.

Sign-off
--------

``signoff run signoff/crozon_fep.toml -j 8 --record`` failed two checks, and the run was stopped in the DRC decks
once the cause was clear, so it recorded nothing:

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst place25121/A 2.534 ns (at most 2.507), _244733_/B1 2.534 ns (at most 2.507)
  FAIL  slack        40 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.25719 ns (at least 0), u_fft.tag_final_stage_q[5]$_DFF_P_/Q to u_fft.u_opfile.entry_q[8][9]$_DFF_P_/D; 11 of 15811 endpoints miss, by 1.054 ns in all
        fail removal/shift/fast_1p32V_m40C: -0.016391 ns (at least 0), rst_n to u_rst_sync_clk.meta_q$_DFF_PN0_/RESET_B; 2 of 1061 endpoints miss, by 0.03124 ns in all

Every other check that finished passed: lock, rebuilt, design, size, placement, structure, antenna, equiv, bench
(twelve runs), grid, crossings, parasitics, corners, macros, coverage, constrained, clocks, exceptions, sdc, rtl
(all registers paired and proved, the first time on a routed netlist), routing, power, lvs, ir, gatesim and mutants.

Diagnosis
---------

The setup miss and the slew misses are one net. In the operand file's write select, ``_244685_`` (a
``sg13g2_nor2_1``) drives 200 fF with a 2.53 ns slew, after an ``sg13g2_inv_1`` that drives 217 fF:

::

     8  107.9145    0.5540    0.5175    8.3192 v _244668_/Y (sg13g2_nor2_1)
     7  217.3544    1.3593    1.3385    9.6576 ^ _244670_/Y (sg13g2_inv_1)
     1    4.2843    0.2597    0.4021   10.0597 v _244676_/Y (sg13g2_nand3_1)
     7  200.2264    2.5288    2.0153   12.0750 ^ _244685_/Y (sg13g2_nor2_1)

The flow judged these nets on its own extraction at nominal capacitance and found +0.24 ns, while sign-off scales the
capacitance by 1.12 at the slow corner. The ECO round repaired slew on placement estimates, which do not show the
routed capacitance at all. Our own extraction with sign-off's scaling, read in OpenROAD, gave -0.509 ns and the same
eight slew misses, so it errs on the safe side by about 0.25 ns.

The removal miss is in shift mode, where ``rst_n`` is timed from its pin with a minimum input delay of 0 against the
clock tree's reference register, and the core reset synchronizer's clock arrives about 0.1 ns after that register's.
The flow's SDC times ``rst_n`` without hold, as functional mode does, so no stage repaired it.

Fix
---

Both go into the ECO round (1b3fefb). It extracts the routed database at the slow and fast corners with sign-off's
scaling, each in a session of its own, reads the two SPEF files, and runs ``repair_design`` with 20% margins and
``repair_timing -setup`` with a 0.1 ns margin before anything else. A first try extracted inside the ECO session, and
the router then refused the wires that extraction had rewritten (``DRT-1010 Unsupported non-orthogonal wire``). A
``sg13g2_dlygate4sd3_1`` goes ahead of the two ``RESET_B`` pins of the synchronizer. The outcome is run eco-3.

The cause of the removal miss sits in the flow's SDC. A flow mode that keeps the hold relation of ``rst_n`` would let
the stages repair it, but it changes every stage from the floorplan on, and the next whole run should take it.
