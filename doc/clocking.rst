Clocking
========

The block has two functional clocks and one test clock. ``clk_core`` and
``clk_test`` meet in the core root mux (``clocks.core_root.selector``), and
``clk_reg`` and ``clk_test`` in the register root mux
(``clocks.reg_root.selector``). Both muxes stand at the clock pins on the west
edge. Behind them, six latch-based gates drive the six clock trees of the
block. ``flow/cts.tcl`` builds the trees, sets their relative delays and
repairs timing against them.

Trees
-----

==========  ==================================  =======  ==================================
Tree        Gate                                Sinks    Sinks are
==========  ==================================  =======  ==================================
core0       ``clocks.group[0].gate.latch_gate``  1,591   group 0 registers
core1       ``clocks.group[1].gate.latch_gate``  1,584   group 1 registers
core2       ``clocks.group[2].gate.latch_gate``  1,568   group 2 registers
core3       ``clocks.group[3].gate.latch_gate``  1,206   group 3 core registers
reg         ``clocks.reg_gate.latch_gate``         370   register-domain flops (group 3)
bank        ``clocks.bank_gate.latch_gate``         32   ``A_CLK`` and ``A_BIST_CLK`` of the banks
==========  ==================================  =======  ==================================

The core root mux also clocks the two-bit phase counter and the core reset
synchronizer, and the register root mux the register reset synchronizer.
These six flops sit next to the muxes. Both root nets get a tree of their own
from the west edge to the gates near the middle of the die.

Each root mux and each gate drives a single ``sg13g2_buf_16`` placed beside
it, which takes over all its loads. Neither ``sg13g2_mux2_2`` nor
``sg13g2_lgcp_1`` can drive the long nets behind it. In route-6, which had no
such drivers, the group 1 gate drove 969 fF with a 6.1 ns slew on the
extracted parasitics, and its tree ended over 9 ns after the clock edge.

Each gate is moved before the trees are built to the centroid of its own
sinks, held at least 20 um inside the spine between the bank columns. A tree
then reaches at most about half the die from its gate, and the run from the
clock pins on the west edge to the gates is common to all trees, so clock
reconvergence pessimism removal takes its derate out of paths between groups.

The trees are built by ``clock_tree_synthesis`` on the named gate outputs and
the core root net. The kit's Liberty limits every net to a fanout of 8, so leaf
clusters hold at most 8 sinks within 60 um, and the trunks are buffered every
150 um with ``sg13g2_buf_4`` and ``sg13g2_buf_8``. Naming the nets keeps the
tool from balancing the bank tree against the register trees, which would take
away the bank lead described below. Dummy loads are turned off, because the
tool has no layout for its dummy inverter here.

The six trees are then set against each other by chains of ``sg13g2_buf_2``
inserted between a gate and its tree. Buffers are added one at a time, at the
gate, until the mean late arrival of the tree's leaves at the slow corner is
within 40 ps of its target:

1. The four core trees are brought to a common target, the latest of them or
   the bank arrival plus 1.0 ns, whichever is later.
2. The register tree is brought to the same target, so that paths between
   ``clk_reg`` and ``clk_core`` see no skew from the trees and the group-3
   registers of both domains shift on one edge.

The same chains serve in every mode, because the gates lie behind the root
muxes.

Bank clock lead
---------------

A bank samples its inputs on ``A_CLK``, and its input hold at the slow corner
is up to 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR``. The registers that
drive those inputs stand in the channels and are clocked by the core trees.
With the bank clock at the same time as theirs, every one of some 1,500 bank
inputs would need about 1 ns of hold buffering. The bank clock is therefore
made to lead the channel registers by about 1 ns, so that the registers'
clock-to-output and wire cover the rest of the hold at both corners.

The lead moves the same time out of the paths into the banks and into the
read path. Address, enable and write data then have 8.695 ns less the lead
less the banks' setup, which leaves several nanoseconds. The read path
gains the lead, which it needs, since ``A_DOUT`` is valid up to 6.59 ns after
``A_CLK`` at the slow corner.

The lead is measured between the mean late arrival at the 32 bank clock pins
and the mean late arrival at the clock pins of the registers that reach a
bank input through buffers only (760 registers). It is set at the slow corner
and scales with the cell delays, so it is smaller at the fast corner, where the
banks' hold is smaller too.

Results
-------

The figures of run cts-6 below are from ``flow/cts.tcl`` at the end of the tree
stage, on placement parasitics with the fitted wire resistance and capacitance
of the floorplan document. The trees are about 0.8 ns shorter than those of
cts-5, because the gates no longer drive their trunks themselves.

=======  ===============  ==========  ===============  ==========
Tree     Insertion, slow  Skew, slow  Insertion, fast  Skew, fast
=======  ===============  ==========  ===============  ==========
core0    3.380 ns         0.388 ns    1.440 ns         0.176 ns
core1    3.372 ns         0.298 ns    1.429 ns         0.166 ns
core2    3.409 ns         0.432 ns    1.442 ns         0.201 ns
core3    3.400 ns         0.339 ns    1.446 ns         0.171 ns
reg      3.492 ns         0.435 ns    1.519 ns         0.187 ns
bank     2.366 ns         0.091 ns    1.064 ns         0.020 ns
=======  ===============  ==========  ===============  ==========

The bank lead over the 816 channel registers is 1.100 ns at the slow corner and
0.436 ns at the fast corner. Setup after the tree's repair is +0.024 ns at the
slow corner and hold +0.022 ns at the fast corner.

Since cts-4 every tree enters a channel through a ``sg13g2_buf_16`` at the channel's
mouth and reaches its other sinks through one in the spine, with a tree built below
each, and each of these subtrees is padded to the latest one. The floorplan document
gives the reason. cts-4 has 4.19 to 4.26 ns of core-tree insertion at the slow corner
and 1.75 to 1.78 ns at the fast corner, the register tree 4.34 and 1.94 ns, and a bank
lead of 1.211 and 0.486 ns (derated, placement parasitics). The table below is from
the earlier tree without mouths.

The figures below are from run cts-2 (``make cts`` on the stitched placement at
LANES = 4), as ``flow/cts.tcl`` reports them. Insertion is the mean late arrival
at a tree's leaves, and skew is the spread between its earliest and latest leaf.
Both carry the 5% late derate of the constraints, and the register tree's
figures also carry the 0.15 ns late source latency of ``clk_reg``.

=======  ===============  ==========  ===============  ==========
Tree     Insertion, slow  Skew, slow  Insertion, fast  Skew, fast
=======  ===============  ==========  ===============  ==========
core0    3.610 ns         0.245 ns    1.544 ns         0.125 ns
core1    3.657 ns         0.258 ns    1.562 ns         0.129 ns
core2    3.677 ns         0.365 ns    1.577 ns         0.212 ns
core3    3.663 ns         0.228 ns    1.565 ns         0.111 ns
reg      3.756 ns         0.209 ns    1.692 ns         0.097 ns
bank     2.619 ns         0.034 ns    1.109 ns         0.018 ns
=======  ===============  ==========  ===============  ==========

==========================  ========  ========
Quantity                    Slow      Fast
==========================  ========  ========
Channel registers, mean     3.692 ns  1.586 ns
Bank lead                   1.073 ns  0.477 ns
==========================  ========  ========

The padding took 6, 7, 5 and 6 buffers on the core trees and 18 on the
register tree, whose 370 sinks lie close together in the west strip and the
spine. The trees hold 1,711 buffers besides the pads. The pads are sized
before the timing repair, whose hold buffers and legalization then move the
arrivals by up to 0.1 ns, so the register tree's figure ends 0.09 ns after
the mean of the core trees at the slow corner. Without its source latency and
the derate, the register tree ends about 0.04 ns before them.

The core2 tree has the widest spread, 0.365 ns at the slow corner, and the
channel registers, which belong to all four groups, spread over 0.409 ns. The
bank lead is set for their mean, so the bank clock leads the earliest channel
register by 0.84 ns at the slow corner.

Repair after the tree
---------------------

Port budgets count from the mean clock arrival at the port registers, so the
constraints are read again once ``clock_tree_built`` is set, and the budgets
then follow the tree. Setup and then hold are repaired with both corners
loaded and a hold margin of 30 ps. The delay cell ``sg13g2_dlygate4sd3_1`` is
allowed during hold repair only.

``scan_en`` and ``test_mode`` are constant in the functional constraints, so
placement leaves their nets unbuffered (``scan_en`` reaches 6,318 pins). The
clock-tree stage lifts their case analysis for one ``repair_design`` pass
before the trees are built, which adds about 1,130 buffers.

=========================  ==========  ==========
Run cts-2, after repair    Slow        Fast
=========================  ==========  ==========
Setup WNS                  0.021 ns    2.910 ns
Setup TNS                  0 ns        0 ns
Hold WNS                   0.093 ns    0.030 ns
=========================  ==========  ==========

Hold repair found 1,116 endpoints short and added 541 buffers, and setup
repair worked on 47 endpoints. The figures come from placement parasitics.

Balance after routing
---------------------

The trees are balanced on placement parasitics, and they do not stay balanced.
On the global route of route-7 the core trees' means moved to 3.92 to 5.21 ns at
the slow corner, and on its extraction (nominal RC, slow cells) the core
subtrees read 3.62 to 4.30 ns and the bank subtrees 3.28 to 3.85 ns. The
drift differs between the estimates: core2, the latest tree on the global
route, was not the latest once extracted. Padding on global-route parasitics
would therefore unbalance the routed trees, and the route stage leaves them
as they are.

The change stage on the routed database (``flow/eco.tcl``) sets them again on
the flow's extraction, scaled to each corner as sign-off scales it, before any
other repair (``balance_trees`` in ``flow/trees.tcl``):

1. The driver of every leaf whose slow-corner slew is over 170 ps becomes an
   ``sg13g2_buf_16``, for the 150 ps limit at the typical corner.
2. Every core and register subtree, below its mouth, spine or drive buffer,
   is padded with ``sg13g2_buf_2`` at its root to the later of the latest
   such subtree and the latest bank subtree plus the 1 ns lead. Buffers are
   only added, since removing one under the incremental global router
   stopped a run (GRT-0703). The bank subtrees keep their arrivals, so the
   earlier ones lead by more than 1 ns.

3. The two stages of each reset synchronizer, which hang on the root nets
   ahead of the gates, get a chain of ``sg13g2_dlygate4sd3_1`` to the same
   target. Left about 4 ns early, they made hold repair put 1.6 ns of delay
   cells on the reset net for removal at the near reset pins, and recovery at
   the far pins then missed (eco-1).
4. After legalization the pads of each chain, all of one cell, are given the
   chain's legalized places along a nearest-neighbour path from its root. The
   legalizer scatters them in no order, and on eco-1 single links of a chain
   carried up to 113 fF, which put the register tree 1.35 ns after its target.

The pads' nets carry no estimate during the stage; the extraction after the
stage times them. The phase counter of the shift clocks stays on the root
net, since its outputs enable the gates themselves. Each gate enable over
1 ns of slew gets an ``sg13g2_buf_8`` beside its driver, since repair left
them at 6 to 7 ns.

Tree check
----------

``scripts/clock_trees.tcl`` measures the trees on the final layout with the
SPEF of each corner, or on an earlier database with parasitics estimated from
placement. Each corner is timed in an openroad session of its own under the
func constraints. The trees lie behind the root muxes, so capture and shift
use the same buffers. The leaves of a tree are found by walking from its gate
through every ``sg13g2_buf_*`` cell, whatever its name, so buffers added at
the channel mouths or along the trunks are passed. Any other cell ends the
walk, and a leaf that is not a clock pin fails the check. Insertion is taken
from the clock port, as late arrival without derates and without the source
latency of ``clk_reg``, so it is the delay of the gates, buffers and wires
alone.

The mean insertion of the register tree must lie within 150 ps of the mean
over all sinks of the four core trees, at each corner. This is the alignment
of the two clocks at the pins that :doc:`integration` allows, for which the
paths between ``clk_reg`` and ``clk_core`` are timed. Held to the same bound,
the trees can at most double that offset, and the group-3 registers of both
trees stay well inside the margin of the 7 ns shift-edge rule. The check also
gives the utilization of the core, which counts cells and banks and leaves out
fill, decap, antenna and tap cells. It fails on a miss, on a tree with no
clocked sink and on a corner session that does not finish, and writes
``reports/clock_trees_NAME.txt`` under the build folder. Its self-test, run by
``make self-tests``, pads the register tree by ten ``sg13g2_buf_2`` at its
gate and then reads a missing database, and must fail on both.

On the cts-3 database, with placement parasitics, the check gives:

=======  =====  ===============  ==========  ===============  ==========
Tree     Sinks  Insertion, slow  Skew, slow  Insertion, fast  Skew, fast
=======  =====  ===============  ==========  ===============  ==========
core0    1,606  3.637 ns         0.328 ns    1.559 ns         0.165 ns
core1    1,598  3.575 ns         0.305 ns    1.530 ns         0.164 ns
core2    1,582  3.591 ns         0.452 ns    1.540 ns         0.219 ns
core3    1,220  3.624 ns         0.312 ns    1.551 ns         0.151 ns
reg        370  3.599 ns         0.232 ns    1.536 ns         0.115 ns
bank        32  2.607 ns         0.011 ns    1.106 ns         0.004 ns
=======  =====  ===============  ==========  ===============  ==========

==================================  =========  =========
Quantity                            Slow       Fast
==================================  =========  =========
Mean of the core-tree sinks         3.606 ns   1.545 ns
Register tree against that mean     -0.006 ns  -0.008 ns
==================================  =========  =========

The utilization of the core is 56.7%.
