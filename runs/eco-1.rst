eco-1: last fixes on the routed database, and the whole sign-off
================================================================

``flow/eco.tcl`` on the final database of route-1, in the flow variant ``eco`` (``make eco-gds``), eight threads.
The RTL is that of 419cd75; the flow is that of route-1 with the ECO stage of 2c1ad55. The picture is ``eco-1.png``,
drawn from the GDS by ``flow/picture_gds.py`` (``make final-picture``).

.. image:: eco-1.png
   :width: 600

Cause and fix
-------------

Sign-off of route-1 failed on 26 slew and 2 capacitance misses at the slow corner, on seven scan outputs driven from a
flop that also drives logic, and on a hold miss of 17 ps from the hclk chain's last flop to ``scan_out[7]`` at the
fast corner (record ``route-1.rst``). The ECO puts a ``sg13g2_buf_4`` beside each scan output, runs ``repair_design``
with 20% slew and capacitance margin and then hold repair, both on placement parasitics, legalizes, and routes again
every net whose pins changed, moved or changed cell. The global router could not rebuild the trees of the routed nets
(``RSZ-0074 Failed to build tree from global routes``), which is why the repair reads placement parasitics.

The round took three tries, each found by sign-off:

* The first left the old port net of chain 7 named ``scan_out[7]`` after the port moved to its buffer. The netlist
  written from the database read that net back as the port, and structure failed with a loop through ``hold32505``
  and two drivers on ``scan_out[7]``. The old net is now renamed.
* The second rerouted only nets whose pins had moved, so the four nets of the one resized cell (``_222920_``, a
  ``sg13g2_nor4`` made stronger) kept wires drawn for the old pin shapes, and parasitics failed on them (``4 of 79814
  loaded nets have no or partial parasitics``). Electrical and slack passed in that run. A cell change now counts as
  a touched pin.
* The third is the database signed off here.

ECO figures: 76 buffers added in 76 nets and one cell resized by ``repair_design``, 5 hold buffers, 267 nets routed
again, no router violation, and no antenna violation after two rounds of repair (15 diodes).

Sign-off
--------

``signoff run signoff/crozon_fep.toml -j 8 --record`` on ``eco/6_final.odb`` and ``eco/6_final.gds``:

SIGNOFF OPEN: 28 checks passed, rtl open (``signoff/pending``), frozen, rebuilt, levels, faults and record not
applicable (the record was written by this run). The whole run took 66 minutes, most of it the extra DRC rules.

==============================  ===========================================================================
Figure                          Value
==============================  ===========================================================================
Setup WNS                       +0.857 ns, ``func`` slow (``cell_ready`` to ``u_cellout.cell_q[3]``); +4.21 ns
                                in ``shift``
Hold WNS                        +0.008 ns, fast, the hclk scan shift path ``u_ahb.ahb_rdata[24]`` to
                                ``[23]``; +0.016 ns at ``scan_out[7]``
Clock                           latency 2.92 ns, skew 0.27 ns, port skew 0.18 ns, slew 131 ps at typical
Area                            die 4,010.88 x 2,022.30 um; 1,155,350 um2 of cells; 54.3% utilization
Routing                         4.74 m of wire, 507,652 vias, no router violation; DRC and LVS clean
Power and IR drop               36.7 mW on the workload; 0.08% on VDD
Function                        bench 10 of 10; gatesim 20 of 20; coverage 98.4% of lines, 96.8% of
                                branches; mutants 96.7% and 75.0%; ``busy_cycles_2k`` 8,508
==============================  ===========================================================================

Before and after the ECO round:

==========================  ====================  ====================
Check                       route-1               eco-1
==========================  ====================  ====================
electrical                  14 of 19 items        19 of 19
slack                       40 of 42 items        42 of 42
Hold WNS                    -0.017 ns             +0.008 ns
sdc                         22 of 23 items        23 of 23
==========================  ====================  ====================

The rtl check fails as on the clock-tree database of route-1 (3,273 of 6,259 registers not shown equal), since this
netlist comes from the synthesis before ``flow/synth_registers.tcl``. ``signoff --only rtl`` on the synthesized
database of the committed flow, which has the hook (the CI build of 5126d14), proved every register and macro input
in 58 s; that netlist has not been through the back end yet. DRC did not check density, which the
configuration leaves off, and does not look inside the kit's SRAMs.

Own checks
----------

Run on ``eco/6_final.odb`` and its netlist, each followed by its planted failure, which failed as it must.

* ``check_floorplan``: every target held; 54.3% utilization without fill, eight chains of 951, 951, 950, 951, 950,
  951 and 950 flops on ``clk`` and 96 on ``hclk``.
* Scan shift (Verilator): all eight chains shift with exactly their traced length. With one link of chain 3 broken,
  chain 3 alone fails.
* Reset (Icarus, four-state): the six control outputs are known in all 400 ``clk`` and 200 ``hclk`` cycles checked
  after a 100 ns reset. With the reset of the ``bist_done`` register removed, that output stays unknown and the check
  fails.
* Hold buffers: 742 cells, 12,117 um2, 1.05% of 1,154,474 um2 of cell area (limit 8%).
* Clock arrivals, one corner per session with the flow's SPEF:

  =========================  =========================  =========================
  Late arrival (ns)          Slow: min / mean / max     Fast: min / mean / max
  =========================  =========================  =========================
  ``clk`` port registers     2.857 / 2.983 / 3.048      1.361 / 1.421 / 1.479
  ``hclk`` port registers    0.667 / 0.678 / 0.684      0.298 / 0.306 / 0.311
  Macro clock pins           1.379 / 1.450 / 1.489      0.652 / 0.694 / 0.718
  ``clk`` register leaves    2.822 / 3.024 / 3.097      1.339 / 1.422 / 1.499
  Lead over the macros       1.535 (nominal 1.440)      0.705 (nominal 0.657)
  =========================  =========================  =========================

  The ``hclk`` tree's 29 cells lie between x = 52 and 301 um, inside the west zone.

