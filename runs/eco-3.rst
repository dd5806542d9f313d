eco-3: the signed-off run
=========================

``make signoff`` in a checkout of c795365 on eight threads. Synthesis through the base GDS are eco-2's stages,
kept because their inputs did not change, and the ECO round of 1b3fefb ran again on eco-2's routed database. The RTL
is that of 82b0581. The picture is ``eco-3.png``, drawn from the GDS by ``flow/picture_gds.py``.

.. image:: eco-3.png
   :width: 600

ECO round
---------

The round now starts from the routed wires. Each corner is extracted in a session of its own with sign-off's
capacitance scaling (1.12 slow, 0.88 fast), and ``repair_design`` and ``repair_timing -setup`` work on those
parasitics before the placement-based repairs that were there before.

==========================================  ==============================================================
Step                                        Result
==========================================  ==============================================================
Repair on the routed wires                  16 slew, 11 fanout, 32 capacitance misses; 3 cells resized and
                                            31 buffers in 57 nets; ``RSZ-0098 No setup violations found``
Delay ahead of the core reset synchronizer  one ``sg13g2_dlygate4sd3_1`` on the two ``RESET_B`` pins
Repair on placement estimates               8 buffers in 8 nets, 2 hold buffers
Routing                                     153 nets routed again, 0 violations; antenna repair in two
                                            rounds (8 nets with 12 diodes, then 1 net with 1 diode), 0 left
==========================================  ==============================================================

The flow's own final report gives +0.71 ns (``clk`` period_min 10.40 ns), against +0.24 ns before the round.

Sign-off
--------

``signoff run signoff/crozon_fep.toml -j 8 --record``: SIGNOFF PASS, 30 checks passed, and frozen, levels, faults
and record not applicable (the record was written by this run, ``runs/signoff.csv``). The whole run took about an
hour, most of it in the DRC decks (3,731 s).

Worst paths by mode and corner, and what limits each:

=====================  ==========  ==============================================================================
Mode, corner           Slack (ns)  Worst path
=====================  ==========  ==============================================================================
func, slow, setup      +0.708      ``cell_ready`` to ``u_cellout.cell_i[11]``: the port's 65% input budget
func, typ, setup       +1.859      the same path
func, fast, setup      +2.483      ``cell_ready`` to ``u_cellout.cell_q[12]``
func, slow, hold       +0.265      ``u_twiddle.macro_din_q[17]`` to ``[18]``, a scan link
func, fast, hold       +0.026      ``u_ahb.hold_wdata[15]`` to ``u_ahb.ahb_rdata[16]`` on ``hclk``, whose hold
                                   uncertainty is 0.6 ns
shift, slow, setup     +4.236      ``u_ahb.hold_addr[2]`` to ``u_regs.tw_host_wdata[21]``, the handshake
                                   crossing's 11.1 ns bound
shift, fast, hold      +0.026      the same ``hclk`` path as in func
=====================  ==========  ==============================================================================

==============================  ===========================================================================
Figure                          Value
==============================  ===========================================================================
Clock                           latency 2.98 ns, skew 0.33 ns, port skew 0.16 ns, slew 78 ps at typical
Area                            die 4,010.88 x 2,022.30 um; 1,206,572 um2 of cells; 55.0% utilization
Cells                           132,365 synthesized (buffers included), 63,767 logic cells, 82,692 placed,
                                7,125 registers
Routing                         4.83 m of wire, 527,457 vias, no router violation; DRC 0, LVS 12 of 12
Power and IR drop               40.96 mW on the workload (clock 20.64, sequential 14.96, combinational 3.30,
                                macros 2.06); 0.064% on VDD (0.77 mV)
Function                        bench 12 of 12; gatesim on both netlists; coverage 98.6% of lines, 97.3% of
                                branches; mutants 100% and 85%; ``busy_cycles_2k`` 8,507; rtl proves every
                                register of the routed netlist
==============================  ===========================================================================

Before and after the second ECO round, on the same routed database:

==========================  ====================  ====================
Check                       eco-2                 eco-3
==========================  ====================  ====================
electrical                  17 of 19 items        19 of 19
slack                       40 of 42 items        42 of 42
Setup WNS (func, slow)      -0.257 ns             +0.708 ns
Removal (shift, fast)       -0.016 ns             met
Hold WNS                    +0.026 ns             +0.026 ns
==========================  ====================  ====================

DRC did not check density, which the configuration leaves off, and does not look inside the kit's SRAMs. The IR drop
holds every TopMetal1 stripe at the supply over its length, so the chip's grid is not in it.

Own checks
----------

Run by ``make own-checks`` on ``eco/6_final.odb`` and its netlist, each followed by its planted failure, which failed
as it must.

* ``check_floorplan``: every target held; 55.0% utilization without fill; eight chains of 1,005, 1,005, 1,004,
  1,005, 1,004, 1,005 and 1,004 flops on ``clk`` and 93 on ``hclk``.
* Scan shift: all eight chains shift with exactly their traced length. With one link of chain 3 broken, the check
  fails.
* Reset (Icarus, four-state): the six control outputs are known in all 400 ``clk`` and 200 ``hclk`` cycles checked
  after a 100 ns reset. With the reset of the ``bist_done`` register tied off, that output stays unknown and the
  check fails.
* Hold buffers: 1,004 cells, 16,395 um2, 1.36% of 1,205,533 um2 of cell area (limit 8%).
* Clock arrivals, one corner per session with the flow's SPEF:

  =========================  =========================  =========================
  Late arrival (ns)          Slow: min / mean / max     Fast: min / mean / max
  =========================  =========================  =========================
  ``clk`` port registers     3.033 / 3.078 / 3.178      1.432 / 1.455 / 1.509
  ``hclk`` port registers    0.650 / 0.657 / 0.668      0.291 / 0.296 / 0.302
  Macro clock pins           1.467 / 1.541 / 1.582      0.712 / 0.754 / 0.782
  ``clk`` register leaves    2.901 / 3.087 / 3.232      1.355 / 1.444 / 1.545
  Lead over the macros       1.504 (nominal 1.411)      0.662 (nominal 0.617)
  =========================  =========================  =========================

``make handoff`` built every view from this database, the committed views equal them (``rebuilt`` passes), and the
integration SDC read in the small parent in every case.
