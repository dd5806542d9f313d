cts-power: clock trees for power on release 1.0's placement
===========================================================

Release 1.0's tree took nearly half of the block's power (plan, Power). To choose the tree of release 1.1, the clock
tree stage was run five times on one placement of the released RTL (commit bb59323, ``make place``), each with its
own ``CTS_ARGS`` and with the tree hooks and timing repair of the flow unchanged. ``scripts/clock_power.tcl`` then
gave the tree's cells and its power at the typical corner. Clock nets toggle in every cycle, so the clock group
needs no workload. Its figures are higher than sign-off's clock group on the workload (37.6 against 20.64 mW for
the stock tree) because sign-off counts the two gated branches by their real activity, and they serve only to
compare trees.

Every run kept ``-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8``. The lead is the register
tree's mean arrival over the latest macro clock pin (plan, Timing plan: at least 1.25 ns at the slow corner and 0.40
to 0.90 ns at the fast one). Slack is the flow's after the tree and its repair, on placement estimates.

=====  ==================================================  ======  ============  ======  ===========  ===========
Run    Leaf / trunk / root buffers, repeater distance      Dummy   Tree buffers  Clock   Lead slow /  Setup /
                                                           loads                 (mW)    fast (ns)    hold (ns)
=====  ==================================================  ======  ============  ======  ===========  ===========
e0     stock (all ``buf_16``), 100 um                      573     1,753         37.6    1.50 / 0.66  0.44 / 0.10
e1     ``buf_4`` / ``buf_8`` / ``buf_16``, 100 um          none    1,753         16.9    1.65 / 0.65  0.43 / 0.10
e2     ``buf_2`` / ``buf_4`` / ``buf_8``, 150 um           none    1,673         12.4    2.57 / 0.95  0.27 / 0.10
e3     ``buf_4`` / ``buf_8`` / ``buf_16``, 300 um          none    1,491         15.6    1.43 / 0.60  0.44 / 0.10
e4     ``buf_2`` / ``buf_8`` / ``buf_16``, 300 um          none    1,491         13.8    1.46 / 0.61  0.41 / 0.10
=====  ==================================================  ======  ============  ======  ===========  ===========

The stock tree's 573 dummy loads match the 577 of release 1.0's own run within the placement's noise. Most of the
saving is the leaf buffers: 1,093 leaves drive 6.5 sinks on average over a few tens of microns, which an
``sg13g2_buf_2`` does. A weak trunk (e2) made the register tree 1 ns slower and took the fast-corner lead over its
0.90 ns ceiling, so the trunk stays on ``sg13g2_buf_8`` with ``sg13g2_buf_16`` roots. A repeater every 300 um
rather than 100 um took 260 trunk buffers out at no cost in lead or slack. Release 1.1 uses e4.

The clock group of e4 is 5.66 mW internal and 8.17 mW switching, against 25.3 and 12.3 mW for e0. Switching is now
mostly the flops' clock pins and the wires, which only gating reduces.
