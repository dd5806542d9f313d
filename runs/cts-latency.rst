cts-latency: clock trees for latency at the clock tree stage
=============================================================

Release 1.1's tree had a register mean of 4.59 ns at the slow corner. Its balancing log showed the free tree at 5.63
ns before levelling, and the tree builder had put 158 ``sg13g2_buf_16`` delay buffers into it. We built new trees from
the clock tree stage on, on release 1.1's synthesis and placement (from the build of run power-3-clean, kept on their
content hash), and judged them at the clock tree stage with placement estimates. The first tree was also routed. The
figures are ``scripts/clock_report.tcl`` (late arrivals, 5% derate) and ``scripts/clock_power.tcl`` (typical corner,
every clock toggling, so the clock group is an upper bound for the workload).

Where the latency went
----------------------

On power-3's database the register on ``cell_ready``'s path took 4.5 ns from the pin, of which 26 delay buffers made
2.4 ns. Without the delay buffers the free tree would arrive at about 1.9 ns and the FFT's nested registers at about
4.1 ns. The rest came from four places:

* the tree builder's latency balancing (``delaybuf_*``), which cannot be switched off without losing the split of each
  net into a gate tree and a register tree (``-no_insertion_delay`` drops both, and ``-delay_buffer_derate 0`` neither);
* the platform's clock wire estimate of 2.5 ohm/um, under which the pin-to-middle trunk took 0.5 to 0.85 ns a
  segment;
* ``sg13g2_buf_2`` leaves driving clock gates up to 1.5 mm apart (0.37 to 0.66 ns each, twice on the nested branch);
* the FFT's outer gate fed from a leaf of the gate tree.

Trees tried
-----------

==================================  ===================  ===================  ===================  ===================
Figure (clock tree stage)           Release 1.1          Tree A (88c0d98)     Tree B (844fbe3)
==================================  ===================  ===================  ===================  ===================
Register mean, slow / fast (ns)     5.419 / 2.784        2.850 / 1.228        2.850 / 1.210
Branch means, spread slow / fast    0.572 / 0.292        0.125 / 0.103        0.172 / 0.088
Port registers' skew, slow / fast   0.375 / 0.201        0.153 / 0.092        0.183 / 0.098
Lead, slow / fast (ns)              1.788 / 0.830        1.480 / 0.595        1.480 / 0.577
Tree builder's delay buffers        158 ``buf_16``       115, removed         112, removed
Padding cells                       66 ``buf_2``         185 ``buf_2``, 8     52 ``buf_2``, 42
                                                         ``dlygate4sd3_1``    delay cells
``buf_16`` in the tree              749 + 158            749                  6 (macro branch) +
                                                                              ``clkr_root``
Clock group, all toggling (mW)      18.2                 16.0                 12.9
Hold buffers at the clock tree      1,417                733                  581
stage
==================================  ===================  ===================  ===================  ===================

Release 1.1's column is its own database (power-2's clock tree stage) read with the platform's clock estimate, the
one its flow used. Tree A is the flow of 88c0d98: delay buffers removed, clock nets on Metal4 and Metal5 with that
resistance in the estimate, gate leaves on ``buf_8``, the register root beside the pin, an early feed for the FFT's
gate and balancing from the leaves up with ``buf_2`` and ``dlygate4sd3_1``. Tree B adds ``sg13g2_buf_8`` as the
builder's root buffer, which makes its branch points ``buf_8`` too, and pads with the slowest delay cell that fits.
Its repair margin for setup was 0.3 ns where A had 0.05 ns. Tree B went into run latency-1.

Routing tree A
--------------

Tree A was routed through global and detailed routing (no violations left) and extracted at both corners with the
flow's scaled rules. Its register arrivals moved as below between the global-route estimate and the extraction, with
release 1.1's routed database for comparison:

=======================  ==============================  ==============================
Slow corner, late        Release 1.1 (power-2)           Tree A
=======================  ==============================  ==============================
Mean, global route       5.666 ns                        2.934 ns
Mean, extracted          4.859 ns                        3.009 ns
Change per register      -0.808 ns mean, 0.102 sd        +0.074 ns mean, 0.119 sd
Largest change           -0.489 to -0.984 ns             -0.105 to +0.567 ns
Registers' spread        0.697 ns                        1.027 ns
=======================  ==============================  ==============================

Release 1.1's estimate was high by 0.8 ns throughout. Tree A's is close on average, but the capture unit's and the
symbol buffer's branches came out up to 0.57 ns later. Their clock nets are clean (``net34881`` runs 689 um on Metal5
with short Metal4 stubs, no detour); the extraction gives the Metal5 wire 0.21 fF/um at the slow corner where the
estimate has 0.096 (the layer's 0.0857 fF/um, scaled). Summed over every clock net, estimate and extraction agree
(50.0 and 50.1 pF), because the leaf nets on the lower layers come out a little under their estimate. Run latency-1
took tree B through the whole flow, and its routed branches spread 0.46 ns for the same reason (``runs/latency-1.rst``).

Not run on these trees: sign-off, power on the workload, the ECO round.
