Crozon-FEP integration notes
============================

Crozon-FEP is delivered as one hard block, ``crozon_fep``, with eight SRAM macros inside, for a chip in IHP SG13G2. It
has one core clock (``clk``, 90 MHz) and one bus clock (``hclk``, 45 MHz, asynchronous), signals on Metal1 to
Metal5, and its supply on vertical TopMetal1 stripes that the chip feeds from its TopMetal2 grid. The ports and
registers are specified in the Crozon-FEP interface, and the function behind them in the Crozon-FEP block
specification.

Release 1.7 of the block is signed off by run antenna-1 (``runs/antenna-1.rst``), ``make signoff`` at commit 1c53c1c,
with SIGNOFF PASS in modes ``func`` and ``shift`` at the slow, typical and fast corners and every one of the project's
own checks passing. Its RTL and its layout up to the clock tree are release 1.6's. Global routing starts by placing an
antenna diode in front of each SRAM input and beside each cell input that an SRAM output drives, and the GDS, with the
SRAMs' own metal and gates, passes the project's strict antenna check (Outline and pins). Release 1.6's RTL mends one
more capture fault of release 1.5. A window moved
later whose buffer half is released between its unmoved and its moved point is now captured at its moved point instead
of being skipped at its unmoved point. Release 1.5 mended one capture fault of release 1.4, in which a window moved
earlier whose buffer half is released between its moved and its unmoved point opened late instead of being skipped.
Release 1.4 mended three faults of release 1.3, namely the end of a frame after ``FRAME.LF`` is lowered, the range of
the timing loop, and the order in which the bus slave loads write data and raises its request to the core. Every clock
gate takes its test pin from ``scan_en`` in the RTL (Test, below). The ports, pin file, outline, supply, port budgets,
floorplan are release 1.2's, and so is the flow up to the clock tree. Figures below come from antenna-1 and from the
views that ``make handoff`` builds from its database, unless they name another run. Some tables give release 1.2's figures (run latency-4) beside them.

The bus slave's mend adds one ``hclk`` cycle to every data phase. At the stated clocks ``ahb_readyout`` is low for
about six ``hclk`` cycles of a register access and eight of a table access, against five and seven in release 1.3
(Crozon-FEP interface, AHB-Lite slave).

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
``crozon_fep_slow.latency``     each clock's mean arrival at its registers, slow corner      no
``crozon_fep_fast.latency``     each clock's mean arrival at its registers, fast corner      no
==============================  ==========================================================  ==========

Each view is checked as it is built. The GDS must hold each SRAM with exactly the kit's geometry on every layer, every
shape of the GDS on Metal1 to TopMetal1 must lie under a pin or an obstruction of the LEF, with nothing on TopVia2 or
TopMetal2, and the pin file must equal the pins that ``flow/pins.tcl`` places again on the same database.
``make handoff-bad`` plants a fault in each of the three and shows that each check fails.

The Liberty models are written with ``write_timing_model`` from the routed database and its own extraction at that
corner, one session per corner. They are written without the SDC's driving cell, since a driver at ``clk`` would add
its delay to every arc (0.29 ns at the slow corner, measured on run eco-1 of release 1.0). The models, like the
flow and sign-off, time the standard cells with the flow platform's copy of the kit's Liberty
(revision 0.1.3). The kit's own revision 0.1.4 is about 2% slower on the same cells, so a chip that times its own
logic with it should expect the block's paths to be that much longer than the models say. The SPEF uses the kit's extraction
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

The table below is generated from the committed pin file, which gives every bit. The pins are the same in every
release since 1.0. Order counts from 1, south to north on the west and east edges and west to east on the south
edge, and a bus runs from bit 0 upward.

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

The static drop is 0.0368% on ``VDD`` (0.442 mV) and 0.0359% on ``VSS`` (0.431 mV), at the workload's power below
(0.0355% and 0.0364% in release 1.2, run latency-4). The grid is the same in every release. The ``VDD`` peak is at a
hold buffer on an AHB-Lite input at (17, 1,025) um, by the west edge and west of the first stripe. The ``VSS`` peak is
at the centre buffer of the SRAMs' clock branch at (2,019, 1,013) um. The figure assumes each stripe held at the supply
voltage over its whole length, so it covers the block's own grid from TopMetal1 down and nothing of the chip's. The drop
along a stripe between TopMetal2 crossings adds to it. At 14.64 mW each of the 53 stripes carries about 0.23 mA on
average, spread over 1,992 um, and TopMetal1 (0.021 ohm per square) gives 9.5 mohm per um of stripe. Crossings 500 um
apart then add about 0.03 mV (0.003%), and crossings at the two ends only about 0.55 mV (0.05%). A chip that keeps
release 1.0's 41.0 mW budget for the block has 2.8 times these figures. The limit is 3% per rail for block and chip
together. We take 0.5% for the block, measured at the TopMetal2 crossings, which leaves 2.5% (30 mV at 1.2 V) for the
chip's grid, bumps and package.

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

Inside the block, every SRAM input has an antenna diode in the first row in front of its pin, and every cell input
that an SRAM output drives has one beside it, since the SRAMs' LEFs leave out part of the metal inside the macros.
The GDS with the SRAMs merged is judged by the project's strict antenna check (``make antenna-strict``), a copy of the
kit's antenna deck in which a diode or a driver counts for a layer only where metal of that layer or below joins it.
In antenna-1 it marked two gates, both at a ratio of 200.3 on Metal4 (one input of an operand-file register), against
the rule's 200, where up to 220 may stand, and none above.

The GDS has no metal or active fill, and the block's DRC run did not check density, so the chip's fill must cover the
block's area as well.

Clocks
------

Both clocks enter on the west edge. Their trees start at the pins, and the Liberty models carry the insertion delay
in every arc, so the parent times the block from the clock at its pins.

======================================  =============  =============  ====================================
ns                                      Slow (1.08 V)  Fast (1.32 V)  Release 1.2 (latency-4), slow / fast
======================================  =============  =============  ====================================
``clk`` to the registers, mean          2.72           1.20           2.81 / 1.23
``clk`` to the SRAM clock pins, mean    1.32           0.69           1.32 / 0.67
Lead of the registers over the SRAMs    1.391          0.599          1.40 / 0.60
``hclk`` to the registers, mean         0.49           0.20           0.51 / 0.21
``clk`` pin capacitance                 0.054 pF       0.054 pF       0.052 / 0.052 pF
``hclk`` pin capacitance                0.030 pF       0.026 pF       0.033 / 0.029 pF
======================================  =============  =============  ====================================

Sign-off measures 0.111 ns of skew at the ``clk`` port registers at the slow corner against a bar of 0.5 ns (0.069 ns at
typical and 0.051 ns at fast), 0.037 ns at the ``hclk`` ones, and a clock slew of 122 ps at the typical corner (bar 150
ps). Release 1.2 had 0.112, 0.071 and 0.059 ns of port skew and 129 ps of slew, and release 1.4 0.481, 0.309 and 0.221
ns. The port register furthest from the mean is the ``cell_valid`` output register (``u_cellout.cell_valid``), 0.11 ns
before the mean at the slow corner. The register means are sign-off's, midway between early and late arrival. The SRAM
and lead figures are late arrivals from ``scripts/clock_report.tcl``. The ``clk`` pin drives only two ``sg13g2_buf_16``
beside it, the roots of the register tree and of the macro branch. In the Liberty models the register tree appears as
``min_clock_tree_path`` (2.35 to 2.36 ns slow, 1.04 to 1.05 ns fast) and ``max_clock_tree_path`` (3.21 to 3.28 ns slow,
1.45 to 1.46 ns fast).

The ``clk`` tree is built for latency as well as power. The tree hook (``flow/cts_post.tcl``) takes out the tree
builder's delay buffers (156 at this run's clock tree stage), splits leaf and trunk nets for slew (11 in this run),
routes clock nets on Metal4 and Metal5 only, and balances the gated and free branches from the leaves up with small
delay cells (``sg13g2_buf_2`` and three sizes of delay gate, 104 in this run), each on the input of a whole branch.
The 68 branches (67 gates and the free tree) lie within 0.27 ns of each other at the slow corner and 0.16 ns at the
fast one, and the clock network takes 4.48 mW on the workload. The register tree's root takes further delay cells
beside the pin when the registers lead the macros by less than 1.40 ns at the slow corner. This run's balanced tree
led by 1.48 ns at the clock tree stage, so its root took none. The latency belongs to the block. The port budgets
count from the registers' mean arrival, and the models carry it in every arc.

The SRAMs are clocked from an early branch of the ``clk`` tree, 1.391 ns ahead of the registers at the slow corner and
0.599 ns at the fast one. The 2048x64 macro needs about 1.1 ns of hold on its data and mask pins at the slow corner.
Data from a register reaches a macro input about 0.33 ns after that register's clock, so with 0.25 ns of derate the
macro clock must lead by at least 1.02 ns. The tree hook builds at least 1.40 ns at the slow corner and at most 0.85 ns
at the fast one in its estimate (1.48 and 0.57 ns in this run), and the routed tree has 1.391 and 0.599 ns, within the
specification's 1.25 ns and 0.40 to 0.90 ns. Sign-off's worst hold path at the slow corner, +0.342 ns, ends at a
register's scan input (``u_outpass.cp_shift_q[1]``). At a lead of 1.25 ns the macro's 9.05 ns read access leaves
about 2.4 ns before the read register at the slow corner (Crozon-FEP block specification, Timing plan). The models leave
this branch out, because no pin's path passes through it. Every SRAM input comes from a register, and its read data goes
into one. The parent sees only the register tree's two paths above.

The models' setup and hold values count from the clock at the block's registers, after its tree, and OpenSTA takes
the model's tree path off them when it times a parent. The values below are the larger of rise and fall:

==========================  =========  =========  ===============================
ns                          Slow       Fast       Release 1.2 (latency-4), slow
==========================  =========  =========  ===============================
``cell_ready`` setup        -0.45      -0.35      -0.53
``cell_ready`` hold         1.62       0.78       1.84
``smp_valid`` setup         -1.13      -0.59      -1.50
``smp_valid`` hold          1.32       0.66       1.67
==========================  =========  =========  ===============================

For ``cell_ready`` the slow model holds 1.62 ns of hold and 3.28 ns of tree for the rising edge, so the input may change
from 1.66 ns before the clock edge at the pin (0.68 ns at the fast corner). ``smp_valid`` may likewise change from 1.96
ns before it (0.80 ns fast). The hold values are therefore not times after the clock edge at the pin. Inside the block,
sign-off's timing of mode ``func`` at the slow corner finds +1.018 ns of setup from ``cell_ready``, with its 7.2 ns
input budget (to ``u_cellout.cell_i[2]``).

The parent should time the block with the models in its own STA. ``make handoff`` reads the integration SDC in
OpenSTA with each model in a small parent that has one register on each pin (``scripts/handoff_parent.tcl``). With
ideal clocks OpenSTA takes the model's tree path off its arcs, so a parent register clocked at the edge at the
block's pins stands level with the block's registers. A balanced parent has propagated clocks instead, and each of
its registers is clocked at its clock's mean arrival in the block, from the ``.latency`` file of that corner
(``clk`` 2.60 ns slow and 1.16 ns fast, ``hclk`` 0.41 and 0.18 ns, measured in the models' own sessions). The
worst slack of each case, from antenna-1's views:

=================  =====  =====  ======================  =============================================================
Parent registers   Model  Mode   Setup (ns), endpoint    Hold (ns), endpoint
=================  =====  =====  ======================  =============================================================
At the pin edge    slow   func   +8.94, ``cell_ready``   +0.29, the parent's own
At the pin edge    slow   shift  +37.83, ``cell_ready``  +0.29, the parent's own
At the pin edge    fast   func   +10.30, ``cell_ready``  +0.12, the parent's own
At the pin edge    fast   shift  +39.19, ``cell_ready``  +0.12, the parent's own
2.9 ns late        slow   func   +6.04, ``cell_ready``   -1.94, ``pilot_q[9]``, and -0.37, ``ahb_readyout`` (``hclk``)
Balanced           slow   func   +8.29, ``bist_fail``    +0.29, the parent's own
Balanced           slow   shift  +37.18, ``bist_fail``   +0.29, the parent's own
Balanced           fast   func   +10.11, ``bist_fail``   +0.12, the parent's own
Balanced           fast   shift  +38.99, ``bist_fail``   +0.12, the parent's own
=================  =====  =====  ======================  =============================================================

A setup endpoint named by a block input is the block's pin, timed by the model from the parent register that drives it,
and one named by a block output is the parent register that captures it. At the pin edge, at the block's inputs,
``cell_ready`` keeps +1.91 ns of hold and ``smp_valid`` +2.23 ns with the slow model, and +0.79 and +0.92 ns with the
fast one. Balanced to the block, the parent meets setup and hold in both modes with both models. The case 2.9 ns late is
run with the slow model in ``func`` only, and ``make handoff`` reports it without requiring it to pass. There every one
of the 112 ``clk`` outputs misses hold at the parent's register, by 0.25 ns (``bist_fail``) to 1.94 ns (``pilot_q[9]``),
and one of the 35 ``hclk`` outputs, ``ahb_readyout``, by 0.37 ns, since OpenSTA takes the earliest output arrival
from the model, 0.88 ns after the edge on ``clk`` and 2.30 ns on ``hclk``. (The counts come
from the same script with every failing endpoint listed.) A parent that clocks the block's neighbours late must read the
output hold from these models.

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
       The SRAMs keep their contents, except after a reset in mid-BIST. A bus transfer during it gets the ERROR
       response of the Crozon-FEP interface (Requests that meet).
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
the chip raises ``bist_start`` while ``ENABLE`` and ``BUSY`` are clear. ``bist_done`` falls at the first ``clk`` edge
after the one that samples ``bist_start`` high, and rises 20,494 cycles after it falls (228 us at 90 MHz).
``bist_fail`` is valid while ``bist_done`` is high. A core reset is the only way to stop a test, and both tables must
be loaded again after a test. The three BIST pins are timed at speed in ``func`` with 5.0 ns budgets.

Full scan has eight chains, stitched by location. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

============  ==========  ==================
Chain         Clock       Flops
============  ==========  ==================
0 to 6        ``clk``     1,011, 1,010, 1,011, 1,010, 1,011, 1,010, 1,010
7             ``hclk``    93
============  ==========  ==================

Shift runs at 25 MHz (40 ns) on both clocks, with ``scan_mode`` and ``scan_en`` high and 10 ns budgets on every port.
``scan_mode`` stays high for the whole test and bypasses both reset synchronizers, so the tester drives ``rst_n`` and
``hresetn`` directly. A full load takes 1,011 shift cycles, 40.44 us. In functional use ``scan_en`` and ``scan_mode``
are tied low. All eight chains shift with exactly their traced lengths in a zero-delay gate-level simulation
(``scripts/scan_shift.sh``).

The 67 clock gates take their test pin from ``scan_en``. They are open while the chains shift, and in capture each
gate follows its enable, so a capture cycle observes the enables and the logic behind them. In releases 1.0 to 1.2
the test pin was on ``scan_mode`` and every gate stayed open in capture. A test program runs as follows:

#. Set ``scan_mode`` to 1 and ``scan_en`` to 1, and load the chains at the shift clock.
#. Lower ``scan_en`` after the last shift edge, and at least the settling time below before the capture edge.
#. Give one capture edge on each clock to be tested, with ``scan_mode`` still 1.
#. Raise ``scan_en`` after the capture edge's hold time, and unload while the next pattern loads.

Capture is not a mode of sign-off, whose modes hold ``scan_en`` constant. ``scripts/capture_timing.tcl`` times it in
OpenSTA on sign-off's database and parasitics, at the shift clock with ``scan_mode`` at 1 and ``scan_en`` free:

==================================================  ==============  ==============
ns                                                  Slow            Fast
==================================================  ==============  ==============
``scan_en`` falls before the capture edge           9.154           3.467
``scan_en`` stays low after the capture edge        1.382           0.824
``scan_en`` stays high after the last shift edge    1.568           0.892
``scan_en`` rises before the next shift edge        10.330          3.887
``scan_en`` arrival at the gates' test pins         1.995 to 7.115  0.717 to 2.557
``scan_en`` arrival at the scan flops' test pins    0.979 to 9.760  0.331 to 3.314
Worst enable setup slack at the gates               31.884          36.792
Worst enable hold slack at the gates                0.661           0.206
==================================================  ==============  ==============

The first four rows count from a change at the ``scan_en`` pin to the clock edge at the ``clk`` or ``hclk`` pin, with
the SDC's input driver and clock uncertainty included, and the slow corner sets every one. The chip's test controller
must therefore lower ``scan_en`` at least 9.154 ns before a capture edge and hold it low for 1.382 ns after it, and
keep it high for 1.568 ns after the last shift edge. ``scan_en`` reaches the 7,166 scan flops and 67 gates through a
buffer tree of 2,376 nets, which accounts for most of the 9.760 ns. The same session finds slew, capacitance and
fanout within the Liberty's limits on that tree and on ``scan_mode``'s, at most 8 loads on a net.

A gate-level simulation (``scripts/capture_test.sh``) loads the chains with 256 random patterns, gives one capture
edge each, and checks in every unit that has gates that registers behind a closed gate hold while free registers
load. It fails in every unit on the same netlist with every gate's test pin moved onto ``scan_mode``
(``scripts/capture_plant.tcl``). The project has no ATPG patterns, so fault coverage has not been measured.

Power on the 2K workload
------------------------

Power on the testbench's sustained 2K workload (guard interval 1/128) at 90 MHz, from the final netlist with
its parasitics, at the typical corner (1.2 V, 25 C):

======================  ==========  ================================
Group                   mW          Release 1.2 (latency-4, mW)
======================  ==========  ================================
Clock network           4.48        4.15
Sequential              4.99        5.02
SRAMs                   1.97        1.97
Combinational           3.21        3.18
Total                   14.64       14.32
======================  ==========  ================================

Of the total, 9.77 mW is internal, 4.85 mW switching and 0.03 mW leakage. The workload runs 3.70 ms and takes
54.2 uJ. The specification's goal is at most 28.0 mW. The clock network takes 31%, and the 104 delay cells that
balance its branches take 0.22 mW of it.
The clock gates follow the units' load duty, so a workload with more symbols per second, 8K symbols or frequent table
loads spends more. The activity comes from a simulation without cell delays, so glitch power is left out.

Known limits and open items
---------------------------

=================================================================  ==================================================
Item                                                               Figure, run
=================================================================  ==================================================
Hold margin at the fast corner                                     +0.101 ns, antenna-1
IR drop measured with each stripe held ideal over its length       0.0368% on ``VDD``, antenna-1, chip grid not
                                                                   modelled
No metal or active fill in the GDS, density not checked            antenna-1
LEF antenna areas leave out the block's wire from pin to cell      antenna-1 views
Liberty models for mode ``func`` only                              ``shift`` is given by the SDC budgets
Output hold at a parent clocked late                               up to 1.94 ns missing at 2.9 ns, in OpenSTA,
                                                                   see Clocks
Tone reservation in data symbols and MISO are not supported        block specification, Open items
``FRAME.CLOSING`` is not checked against the mode                  interface, Registers
2K PP7 closing symbol gives 1,633 cells, the standard lists 1,632  block specification, Open items
No frame marker on the cell ports                                  interface, Cells
Deinterleaver wirings and the pilot and reserved lists not         block specification, Open items
compared with an independent source
No ATPG patterns, fault coverage not measured                      scan chains shift in simulation only
Capture timed by the project's own OpenSTA session, not sign-off   antenna-1, ``scripts/capture_timing.tcl``
No spare cells, so a logic change needs a new layout               antenna-1, the flow places none
=================================================================  ==================================================

The views in ``views/`` were written from antenna-1's database by ``make handoff`` and committed at 1c53c1c, and
``make signoff`` proves them equal to what it builds (``rebuilt`` passed 4 of 4 items in antenna-1). The pin file
differs from release 1.3's only in its first line, which names the database.
