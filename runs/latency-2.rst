latency-2: the clock wire estimate taken from the extraction
=============================================================

``make eco-gds`` in a clean checkout of 753b1c5 from an empty ``build/`` on eight threads, then ``make
handoff-views`` and ``signoff run --only`` with the same checks as latency-1 plus ``rebuilt``. The change against
latency-1 is the second attempt at the branch spread that latency-1 missed after routing: clock wires on Metal5 are
estimated at 0.19 fF/um and 0.55 ohm/um, their extracted figures, instead of the layer's 0.086 fF/um and 0.68 ohm/um,
and every tree buffer on a net over 400 um becomes an ``sg13g2_buf_16``. Without the second change, the new estimate
alone put the balanced branches at 3.21 to 3.36 ns on latency-1's placement; with it, 2.82 to 2.96 ns. The RTL is
release 1.1's, and the flow-mode constraint on ``rst_n``'s bypass is the 3-cycle one of 88c0d98 (4e2eca2 came later).

.. image:: latency-2.png

Global-route congestion of the routed database before the ECO round, with no overflow on any layer:

.. image:: latency-2-congestion.png

Result
------

Sign-off (``--only``): 17 checks passed; ``clocks`` failed on clock slew again (161.45 ps at ``u_capture.last_l[8]``, 8
pins over 150 ps); ``goals`` had no bench figure, as in latency-1. ``rebuilt`` failed, but not on its merits: a
second ``make handoff-views`` was still writing ``build/handoff`` in the same checkout while sign-off rebuilt and read
it, so that check was not validly run.

==========================================  ====================  ====================  ==========================
Target of release 1.2                       latency-1             latency-2             Met in latency-2
==========================================  ====================  ====================  ==========================
Mean ``clk`` arrival, slow (sign-off)       2.807 ns              2.595 ns              yes (at most 3.2)
Mean late arrival, slow (clock report)      2.976 ns              2.756 ns              yes
Branch means' spread, slow / fast           0.451 / 0.181 ns      0.278 / 0.119 ns      no (at most 0.25)
Lead, slow / fast                           1.547 / 0.634 ns      1.418 / 0.602 ns      yes
Port skew, slow / typical / fast            0.249 / 0.154 / 0.102  0.097 / 0.077 / 0.062  yes
Clock slew, typical                         166 ps                161 ps                no (150 ps)
``power_mw``                                13.97 mW              14.28 mW              yes (at most 15.0)
Worst setup, ``func`` slow                  +0.812 ns             +0.922 ns             yes
``cell_ready`` setup                        +0.812 ns             +0.922 ns             yes
Worst hold, both modes, every corner        +0.107 ns             +0.107 ns             yes
Hold buffers                                1.31%                 1.23% (874 cells)     yes
ECO round                                   323 cells, 1,173 nets  193 cells, 704 nets   no (30 cells, 200 nets)
Flow's final figures (setup / hold)         +0.654 / +0.100 ns    +0.588 / +0.098 ns    hold yes, setup no
==========================================  ====================  ====================  ==========================

The ``make handoff`` parent passes every required case with this run's models, the balanced one at both corners:

.. code-block:: text

   parent slow func black_box=0 latency=balanced (clk 2.502, hclk 0.420): setup 8.195 ns, hold 0.289 ns
   parent fast func black_box=0 latency=balanced (clk 1.122, hclk 0.179): setup 10.069 ns, hold 0.123 ns
   parent slow func black_box=0 latency=2.9: setup 5.939 ns, hold -1.842 ns

Clock tree
----------

At the clock tree stage the branches lay within 0.14 ns of each other (2.82 to 2.96 ns, placement estimates with
the new figures). After routing and the ECO round, with the flow's extraction:

.. code-block:: text

   clk register leaves      7073    2.462    2.756    3.226    0.764
   clk branches: 68 (67 gates and the free tree), means from 2.616 to 2.895 ns, spread 0.278 ns
   branch u_fft.u_cg_pass.u_cell                                     70 registers    2.895
   branch u_symbuf.g_port\[2\].u_cg_port.u_cell                     142 registers    2.862
   earliest branch u_cellout.g_entry\[3\].u_cg_entry.u_cell

The west branches no longer stand out (latency-1 had them 0.45 ns late); the mean came out 0.15 ns under the
estimate's, because 0.19 fF/um is right for the long horizontal wires but high for short ones. The spread that is
left, 0.278 ns, is made of errors of the estimate of about 0.1 ns on single branches either way. The clock slew miss
moved from the BIST's leaf to the capture unit's, whose registers in the west zone hang on a long leaf wire.

The ECO round added 32 repair buffers, 149 hold buffers (no hold left) and 9 repair buffers after them, resized 3
cells and routed 704 nets again. The routed design before it had -0.050 ns of hold in the flow's extraction where
latency-1 had -0.281 ns.

Power
-----

Sign-off's groups: 14.28 mW in all, clock network 4.11 mW, sequential 5.01, combinational 3.19, SRAMs 1.97. The
clock network costs 0.32 mW more than latency-1's, from the 129 tree buffers on long nets that became ``buf_16``.

What was not run: DRC, LVS, the benches and gate-level simulation, equivalence, crossings, mutants, the project's
scan and reset simulations; ``rebuilt`` was not validly run (above).
