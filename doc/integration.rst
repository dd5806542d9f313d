Crozon-FEP integration notes
============================

Crozon-FEP is delivered as one hard block, ``crozon_fep``, with eight SRAM macros inside, for a chip in IHP SG13G2. It
has one core clock (``clk``, 90 MHz) and one bus clock (``hclk``, 45 MHz, asynchronous), signals on Metal1 to
Metal5, and its supply on vertical TopMetal1 stripes that the chip feeds from its TopMetal2 grid. The ports and
registers are specified in the Crozon-FEP interface, and the function behind them in the Crozon-FEP block
specification.

The block is signed off by run eco-3 (``runs/eco-3.rst``), ``make signoff`` at commit c795365, with SIGNOFF PASS in
modes ``func`` and ``shift`` at the slow, typical and fast corners. Figures below come from that run and from the
views that ``make handoff`` builds from its database, unless they name another run.

Views
-----

``make handoff`` builds every view from the database that ``make signoff`` judges
(``build/flow/results/ihp-sg13g2/crozon_fep/eco/``) into ``build/handoff/``. ``make signoff`` builds them first, and
sign-off checks that the committed views equal the ones just built.

==============================  ==========================================================  ==========
File                            Contents                                                     Committed
==============================  ==========================================================  ==========
``crozon_fep.gds``              layout with the SRAM layouts merged                          no
``crozon_fep.lef``              abstract: outline, pins, supply stripes, obstructions        ``views/``
``crozon_fep_slow.lib``         timing model, 1.08 V and 125 C, mode ``func``                ``views/``
``crozon_fep_fast.lib``         timing model, 1.32 V and -40 C, mode ``func``                ``views/``
``crozon_fep.pins``             pin name, edge, order along the edge, layer, centre, width   ``views/``
``crozon_fep.v``                final netlist without supply pins                            no
``crozon_fep_pg.v``             final netlist with ``VDD`` and ``VSS``                       no
``crozon_fep_slow.spef``        parasitics at the slow extraction corner                     no
``crozon_fep_fast.spef``        parasitics at the fast extraction corner                     no
``crozon_fep_integration.sdc``  constraints for the parent                                   no
==============================  ==========================================================  ==========

Each view is checked as it is built. The GDS must hold each SRAM with exactly the kit's geometry on every layer, every
shape of the GDS on Metal1 to TopMetal1 must lie under a pin or an obstruction of the LEF, with nothing on TopVia2 or
TopMetal2, and the pin file must equal the pins that ``flow/pins.tcl`` places again on the same database.
``make handoff-bad`` plants a fault in each of the three and shows that each check fails.

The Liberty models are written with ``write_timing_model`` from the routed database and its own extraction at that
corner, one session per corner. They are written without the SDC's driving cell, since a driver at ``clk`` would add
its delay to every arc (0.29 ns at the slow corner, measured on run eco-1). The SPEF uses the kit's extraction
rules, which hold a typical corner, with capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off does. The
netlist without supply pins leaves out fill and antenna diodes and equals the flow's own. The one with supply pins
keeps the diodes.

Outline and pins
----------------

The block is a rectangle of 4,010.88 x 2,022.30 um (8.11 mm2) with its origin at the lower left corner. The core
sits 12 um inside the left and right edges and 15.12 um inside the bottom and top edges. Every signal pin is a
rectangle 0.2 um wide along the edge and 1.0 um deep, on a routing track. Sample, strobe and AHB-Lite pins are on the
west edge, cell and pilot pins on the east edge, both on Metal3 and within the channel between the two macro rows
(y = 684 to 1,338 um). Scan and BIST pins are on the south edge on Metal2, within the west zone (x = 20 to 364 um).
The north edge has no pin.

The table below is generated from eco-3's pin file, which gives every bit. Order counts from
1, south to north on the west and east edges and west to east on the south edge, and a bus runs from bit 0 upward.

.. include:: integration_pins.rst

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Its pins are the vertical TopMetal1 stripes of its
grid (``flow/pdn.tcl``):

=============================  =================================================================
Item                           Value
=============================  =================================================================
Layer                          TopMetal1, stripes running south to north
Width                          2.2 um
Pitch                          75.6 um for each net, ``VDD`` 4.0 um to the right of ``VSS``
Count                          53 ``VDD`` and 53 ``VSS``
First stripe                   ``VSS`` at x = 24.5 to 26.7 um, ``VDD`` at x = 30.7 to 32.9 um
Length                         y = 14.9 to 2,007.4 um (the core's height)
=============================  =================================================================

Below the stripes, the Metal1 rails join TopMetal1 directly, and horizontal Metal5 straps (2.0 um wide, 24 um pitch)
cross the SRAMs' Metal4 supply pins and join the stripes above. ``VDDARRAY!`` of every SRAM is on ``VDD``.

The chip feeds the stripes from its own TopMetal2 grid. Its horizontal TopMetal2 straps must cross every stripe of
each net, with TopVia2 cuts at each crossing of the same net, at a pitch of 500 um or less along the stripes (five
crossings or more over the block's height). The block has no shape on TopMetal2 or TopVia2.

The static drop is 0.064% on ``VDD`` (0.77 mV) and 0.051% on ``VSS`` (0.62 mV), at the workload's power below.
That figure assumes each stripe held at the supply voltage over its whole length, so it covers the block's own grid
from TopMetal1 down and nothing of the chip's. The drop along a stripe between TopMetal2 crossings adds to it. At
41.0 mW each stripe carries about 0.64 mA on average, spread over 1,992 um, and TopMetal1 (0.021 ohm per square)
gives 9.5 mohm per um of stripe. Crossings 500 um apart then add about 0.10 mV (0.008%), and crossings at the two
ends only about 1.5 mV (0.13%). The limit is 3% per rail for block and chip together. We take 0.5% for the block,
measured at the TopMetal2 crossings, which leaves 2.5% (30 mV at 1.2 V) for the chip's grid, bumps and package.

Keep-outs and layers
--------------------

The abstract blocks Metal1 to Metal5 over the whole outline, except the signal pins themselves, which the chip
reaches from outside the edge on the pin's layer. TopMetal1 inside the outline carries only the supply stripes. The
abstract leaves the gaps between them open, so the chip may route TopMetal1 there at the kit's spacing. TopMetal2 and
TopVia2 are free for the chip over the whole block. The block needs no halo of its own beyond the outline, which
already has the 12 and 15.12 um margins around the core.

Each signal pin carries the gate area behind it (``ANTENNAGATEAREA``, 95 inputs) or the diffusion of its driver
(``ANTENNADIFFAREA``, 147 outputs), summed from the kit's cell LEFs. The eight unread AHB-Lite inputs (``ahb_burst``,
``ahb_prot``, ``ahb_trans[0]``) reach no gate and have no area. The block's own wire from the pin to the first cell
is not counted.

The GDS has no metal or active fill, and the block's DRC run did not check density, so the chip's fill must cover the
block's area as well.

Clocks
------

Both clocks enter on the west edge. Their trees start at the pins, and the Liberty models carry the insertion delay
in every arc, so the parent times the block from the clock at its pins.

=========================================  =================  =================
ns                                         Slow (1.08 V)      Fast (1.32 V)
=========================================  =================  =================
``clk`` to the registers, mean             2.98               1.32
``clk`` to the SRAM clock pins, mean       1.54               0.75
Lead of the registers over the SRAMs       1.50               0.66
``hclk`` to the registers, mean            0.63               0.27
``clk`` pin capacitance                    0.178 pF           0.153 pF
``hclk`` pin capacitance                   0.040 pF           0.038 pF
=========================================  =================  =================

Sign-off measures 0.16 ns of skew at the port registers and a clock slew of 78 ps at the typical corner. The
register means are sign-off's, midway between early and late arrival. The SRAM and lead figures are late arrivals
from ``scripts/clock_report.tcl``. In the Liberty models the macro branch appears as ``min_clock_tree_path`` (1.15 ns
slow, 0.53 ns fast) and the register tree as ``max_clock_tree_path`` (2.87 to 2.99 ns slow, 1.34 to 1.40 ns fast).

The SRAMs are clocked from an early branch of the ``clk`` tree, about 1.5 ns ahead of the registers at the slow
corner. The 2048x64 macro needs about 1.1 ns of hold on its data and mask pins at the slow corner. Data from a
register reaches a macro input about 0.33 ns after that register's clock, so with 0.25 ns of derate the macro clock
must lead by at least 1.02 ns. The branch is built for 1.25 ns or more, and the macro's 9.05 ns read access then
leaves about 2.4 ns before the read register. The parent sees only the two tree paths above.

Because the ports' registers are clocked some 2.9 ns after the ``clk`` pin at the slow corner, the models ask for
hold after the pin edge. For example ``smp_valid`` needs 0.96 ns of hold and ``cell_ready`` 1.24 ns at the slow
corner (0.59 and 0.71 ns at the fast corner). The parent should time the block with the models in its own STA rather
than balance its tree to the block's register tree. ``make handoff`` reads the integration SDC in OpenSTA with the
slow model in a small parent that has one register on each pin (``scripts/handoff_parent.tcl``). With the parent's
registers clocked at the edge at the block's pins, setup and hold are met (+8.73 and +0.29 ns, the hold being the
parent's own). Clocked 2.9 ns later, as late as the block's register tree, the parent's registers capture the
block's outputs with up to 0.90 ns of hold missing (``scan_out[7]``, and 0.65 ns at ``cell_index[1]``), since
OpenSTA takes the earliest output arrival from the model at 2.14 ns after the pin.

``clk`` and ``hclk`` are asynchronous. The block crosses between them only through its own two-stage synchronizers
and a four-phase handshake.

Resets
------

``rst_n`` resets the core (every ``clk`` register), and ``hresetn`` resets the AHB-Lite bus state. Both are active
low and both clocks must run while either is asserted.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Reset
     - Timing at the pin
     - Minimum
     - What it does alone
   * - ``rst_n``
     - Asserted at any time, released through the block's synchronizer in ``clk``. The wire is bounded to 11.1 ns,
       with no hold.
     - 100 ns
     - Clears ``ENABLE``, both tables-loaded flags, every register and the loops, so the tables must be loaded again.
       The SRAMs keep their contents, except after a reset in mid-BIST. A bus transfer that meets it gets ERROR after
       four ``hclk`` cycles.
   * - ``hresetn``
     - Released in step with ``hclk``, timed as an AHB input (10 ns budget in ``func``).
     - 100 ns
     - Resets the bus state machine only. Configuration is kept, and a write that it interrupts is either done whole
       or not done. ``ahb_readyout`` is high and no transfer is taken during it.

100 ns covers 9 ``clk`` and 4.5 ``hclk`` cycles, so both sides of the handshake are idle when either reset ends. A
transfer in the first cycle after either reset is served normally. The chip's reset controller must release
``hresetn`` from an ``hclk`` register, while ``rst_n`` may come from any source. In scan mode (``scan_mode`` high)
both synchronizers are bypassed and both resets are driven by the tester like any input.

Port budgets
------------

Budgets count from the clock edge at the block's port registers, as the block was signed off. An input budget is the
part of the cycle that the parent may use before the block's pin, and an output budget is what the parent has after
the block's pin. Every port was signed off driven by ``sg13g2_buf_4`` and loaded with 20 fF.

===========================================  ===========  ============================  ==========================
Ports                                        Clock        ``func`` (11.111 / 22.222)    ``shift`` (40 ns)
===========================================  ===========  ============================  ==========================
``smp_*``                                    ``clk``      input 5.0 ns                  input 10 ns
``cell_*`` outputs, ``cell_ready``           ``clk``      output and input 7.2 ns       output and input 10 ns
``pilot_*``                                  ``clk``      output 4.4 ns                 output 10 ns
``bist_start``                               ``clk``      input 5.0 ns                  input 10 ns
``bist_done``, ``bist_fail``                 ``clk``      output 5.0 ns                 output 10 ns
``scan_in[6:0]``, ``scan_out[6:0]``          ``clk``      input and output 5.0 ns       input and output 10 ns
``ahb_*``, ``hresetn``                       ``hclk``     input and output 10 ns        input and output 10 ns
``scan_in[7]``, ``scan_out[7]``              ``hclk``     input and output 5.0 ns       input and output 10 ns
``scan_en``, ``scan_mode``                   both         held at 0                     held at 1, input 10 ns
``rst_n``                                    ``clk``      11.1 ns bound, no hold        input 10 ns
===========================================  ===========  ============================  ==========================

``crozon_fep_integration.sdc`` holds these budgets, derived from ``constraints/crozon_fep.sdc`` by
``scripts/handoff_sdc.tcl``. It is read after the parent's clocks, with ``crozon_fep_instance`` set to the block's
instance, ``crozon_fep_mode`` to ``func`` or ``shift``, and ``crozon_fep_clk`` and ``crozon_fep_hclk`` to the
parent's clocks at the two pins. It refuses a parent clock faster than the block's period in that mode, creates a
clock on the pin where none is named, sets the test pins, bounds ``rst_n`` as above, and puts the two clocks in
asynchronous groups. That last line takes every path between the two clocks out of the parent's timing, so the
parent's own crossings between them need synchronizers of their own. With ``crozon_fep_black_box`` set to 1, for a
parent that has no Liberty model of the block yet, the budgets are applied at the block's pins. ``make handoff``
reads it in the small parent above in both modes, with and without the black-box option, checks that every
endpoint is constrained, and checks that a parent clock of 10 ns is refused.

Boot sequence
-------------

Software loads both tables over AHB-Lite, sets the mode and counts, and then sets ``ENABLE``. All accesses are 32-bit
words, and the tables are accepted only while ``ENABLE`` and ``BUSY`` are clear and BIST is not running.

1. Read ``ID`` (0x000) and check 0x46455001.
2. Write the 1,024 twiddle words, 0x1000 to 0x1FFC, in ascending order. Word ``i`` holds angle ``i + 1`` of the
   first octant, in units of 2*pi/8192: bits 15:0 are ``min(32767, rhe(cos(2*pi*(i + 1)/8192) * 32768))`` and bits
   31:16 the same for the sine, ``rhe`` being rounding half to even. Words 0 to 6 hold a cosine of 32767, and word
   1023 holds (23170, 23170). The table is the same for every FFT size.
3. Write all 256 words of the continual-pilot table, 0x2000 to 0x23FC, in ascending order: first the continual
   pilots of the data symbols, then the reserved carriers of the P2 symbols, each list in ascending carrier index
   (bits 12:0), and any value after them.
4. Write ``MODE``, ``FRAME`` and ``GAINS``, then ``CP_COUNT`` (0x014) with the number of continual pilots and
   ``RC_COUNT`` (0x02C) with the number of reserved carriers: 18, 36 or 72 at 2K, 4K and 8K.
5. Write ``CTRL`` (0x004) with ``ENABLE`` set. The block starts at the next ``smp_sym_start``.

At 2K with 45 continual pilots, for example, words 0 to 44 hold the continual pilots, words 45 to 62 the reserved
carriers, ``CP_COUNT`` is 45 and ``RC_COUNT`` 18. Writing the last word of a table sets its flag in ``STATUS``
(``TWIDDLE_LOADED``, ``CPILOT_LOADED``), and ``ENABLE`` is refused with ERROR until both are set. The lists belong to
one FFT size and pilot pattern, and the block does not check them against the mode, so software clears ``ENABLE``,
waits for ``STATUS.BUSY`` to clear, and writes ``MODE``, the table and both counts again before a change of size or
pattern. A core reset or a BIST run clears both flags, and the tables must then be loaded again.

========  ============  ================================================================================
Offset    Register      Use at boot
========  ============  ================================================================================
0x000     ``ID``        reads 0x46455001
0x004     ``CTRL``      ``ENABLE`` last
0x008     ``MODE``      FFT size, guard interval, pilot pattern
0x00C     ``FRAME``     ``LF`` and ``CLOSING``, with ``CLOSING`` clear where the standard has no closing
                        symbol (PP7 at GI 1/128, PP4 at 1/32, PP2 at 1/16 and 19/256)
0x010     ``GAINS``     ``CPE_GAIN`` and ``TIMING_GAIN``
0x014     ``CP_COUNT``  continual pilots in the table, 0 to 256
0x018     ``STATUS``    both tables-loaded flags before ``ENABLE``
0x02C     ``RC_COUNT``  P2 reserved carriers after them, 0 to 256
========  ============  ================================================================================

The full register map, the refused accesses and the ordering rules are in the Crozon-FEP interface (Registers,
Tables, Refused accesses).

Test
----

Memory BIST tests all eight SRAMs in parallel at speed with March C-, on all-zero and all-one words. The tester or
the chip raises ``bist_start`` while ``ENABLE`` and ``BUSY`` are clear. ``bist_done`` falls at once and rises 20,494
``clk`` cycles later (228 us at 90 MHz), and ``bist_fail`` is valid while ``bist_done`` is high. A core reset is the
only way to stop a test, and both tables must be loaded again after a test. The three BIST pins are timed at speed in
``func`` with 5.0 ns budgets.

Full scan has eight chains, stitched by location. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

============  ==========  ==================
Chain         Clock       Flops
============  ==========  ==================
0 to 6        ``clk``     1,005, 1,005, 1,004, 1,005, 1,004, 1,005, 1,004
7             ``hclk``    93
============  ==========  ==================

Shift runs at 25 MHz (40 ns) on both clocks, with ``scan_mode`` and ``scan_en`` high and 10 ns budgets on every port.
For capture the tester lowers ``scan_en`` and keeps ``scan_mode`` high. Capture is not a mode of its own in sign-off.
``scan_mode`` bypasses both reset synchronizers and opens both clock gates, so the tester drives ``rst_n`` and
``hresetn`` directly. A full load takes 1,005 shift cycles, 40.2 us. In functional use ``scan_en`` and ``scan_mode`` are
tied low. All eight chains shift with exactly their traced lengths in a zero-delay gate-level simulation
(``scripts/scan_shift.sh``). The project has no ATPG patterns, so fault coverage has not been measured.

Power on the 2K workload
------------------------

Power on the testbench's sustained 2K workload (guard interval 1/128) at 90 MHz, from the final netlist with
its parasitics, at the typical corner (1.2 V, 25 C):

======================  ==========
Group                   mW
======================  ==========
Clock network           20.64
Sequential              14.96
SRAMs                   2.06
Combinational           3.30
Total                   40.96
======================  ==========

Of the total, 31.65 mW is internal, 9.28 mW switching and 0.03 mW leakage. The clock network alone takes 50%. The
activity comes from a simulation without cell delays, so glitch power is left out.

Known limits and open items
---------------------------

=================================================================  ==================================================
Item                                                               Figure, run
=================================================================  ==================================================
Hold margin at the fast corner                                     +0.026 ns on an ``hclk`` path in the bus slave,
                                                                   eco-3
IR drop measured with each stripe held ideal over its length       0.064% on ``VDD``, eco-3, chip grid not modelled
No metal or active fill in the GDS, density not checked            eco-3
LEF antenna areas leave out the block's wire from pin to cell      eco-3 views
Liberty models for mode ``func`` only                              ``shift`` is given by the SDC budgets
Output hold at a parent clocked as late as the register tree       up to 0.90 ns missing in OpenSTA, see Clocks
Tone reservation in data symbols and MISO are not supported        block specification, Open items
``FRAME.CLOSING`` is not checked against the mode                  interface, Registers
2K PP7 closing symbol gives 1,633 cells, the standard lists 1,632  block specification, Open items
No frame marker on the cell ports                                  interface, Cells
Deinterleaver wirings and the pilot and reserved lists not         block specification, Open items
compared with an independent source
No ATPG patterns, fault coverage not measured                      scan chains shift in simulation only
=================================================================  ==================================================

The views in ``views/`` and the pin table above were written from eco-3's database with ``make handoff-views`` and
committed, and ``make signoff`` proves them equal to what it builds (``rebuilt``).
