Integration notes
=================

The chip places ``tbd_integrator`` with its long edge facing the memory
subsystem, connects the four streams on the north edge in the neighbor's pin
order, and brings AXI4-Lite, clocks, resets and test control to the west
edge. The notes below give what the chip must guarantee for the block to
work and to meet its sign-off. Measured figures are from run release-5: a
clean checkout of commit b61a89f built to GDS and views by ``make signoff
NUM_THREADS=14``, and from the hand-off checks that the same
command ran on its views. That build passed sign-off in func and under the
release bars, and is Release 1.2.

Outline and pins
----------------

The block is 2,917.44 x 1,954.26 um with its origin at the lower left
corner. Signal pins lie on the north and west edges only, each 0.2 um wide
and 1 um deep at the edge. The east and south edges carry no signal pin.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - edge
     - layer
     - order
     - extent
   * - north
     - Metal4
     - west to east: ``video_tdata[0]`` to ``video_tdata[63]``,
       ``video_tvalid``, ``video_tready``, ``video_tlast``, ``video_tuser``,
       then refill, scores and detections in the same pattern (scores and
       detections have no ``tuser``)
     - 238 pins over the spine, x from 949.82 um (``video_tdata[0]``) to
       2,087.62 um (``det_tlast``)
   * - west
     - Metal3
     - north to south at a 4.2 um pitch: AXI4-Lite by channel (AW, W, B,
       AR, R), then ``clk_core``, ``clk_reg``, ``clk_test``,
       ``rst_core_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``, ``scan_phase``
     - 152 pins, y from 1,447.84 um (``s_axil_awaddr[0]``) to 813.44 um
       (``scan_phase``). ``clk_core`` lies at y = 977.24 um, the die's
       mid-height.

Within an AXI4-Lite channel the bits of its buses are interleaved in
ascending order.

Eighteen inputs connect to nothing inside the block. They are
``video_tlast``, ``refill_tlast``, the two ``prot`` buses and address bits 1
and 0 of AXI4-Lite, which :doc:`interface` marks as ignored, and
``video_tdata[50:48]`` and ``video_tdata[58:56]``, which neither a header
field nor the likelihood lookup reads. The chip may tie them or leave them
driven.

Keep-outs and routing over the block
------------------------------------

The abstract blocks Metal1 to Metal5 over the whole outline, and TopMetal1
everywhere except at the twelve supply taps. The block's own signals use
Metal2 to Metal5, its grid uses Metal5 and TopMetal1, and it has no shape on
TopMetal2. The chip may route over the block only on TopMetal2, and its
TopMetal2 grid lands on the taps through TopVia2. A pin is reached from
outside the outline on its own layer.

Power and IR drop
-----------------

``VDD`` and ``VSS`` each enter at six TopMetal1 taps, three on the north
edge and three on the south, on the straps nearest the middle of the west
column, the middle of the die and the middle of the east column. Every tap is
8 um wide and 10 um deep at the edge. They are the rails' only pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - net
     - x of the taps (um)
     - y (um)
   * - ``VDD``
     - 516.08, 1,436.08, 2,516.08
     - 0 to 10 and 1,944.26 to 1,954.26
   * - ``VSS``
     - 536.08, 1,456.08, 2,496.08
     - 0 to 10 and 1,944.26 to 1,954.26

The chip's limit is a static drop of 2% per rail at 1.25 times the power of
each case, counted from the chip's supply to the cells. The block's drop
from its taps and the chip's drop to the taps add, so the chip's share is
what the block leaves. The block's sign-off measures its drop with
ideal supplies at the taps, at the case's own power, against 1.6%, which is
2% at 1.25 times power. The func case takes its activity from the testbench's
sustained workload, from the first video data beat, once the refill has
primed the ring buffer, to the last. The shift case takes it from a second
load of random bits into all sixteen chains, with ``test_mode`` and
``scan_en`` high, ``clk_test`` at 100 MHz and all four groups shifting at
25 MHz, 410 edges a group. The figures below are release-5's, from the
sign-off command on the final database, with the drop at 1.25 times power
scaled linearly from the case's own.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 16 36

   * - case
     - power
     - rail
     - block drop
     - at 1.25 x power
     - left for the chip at 1.25 x power
   * - func
     - 100.16 mW
     - VDD
     - 13.8 mV (1.154%)
     - 1.443%
     - 6.7 mV (0.557%)
   * - func
     - 100.16 mW
     - VSS
     - 12.8 mV (1.067%)
     - 1.333%
     - 8.0 mV (0.667%)
   * - shift
     - 34.88 mW
     - VDD
     - 5.3 mV (0.444%)
     - 0.556%
     - 17.3 mV (1.444%)
   * - shift
     - 34.88 mW
     - VSS
     - 4.9 mV (0.407%)
     - 0.509%
     - 17.9 mV (1.491%)

The largest ``VDD`` drop in both cases lies at the east edge beside pair 1's
upper bank (2,870.9 um, 1,648.6 um), and the largest ``VSS`` drop at the
east column's bank of pair 5 (2,890.0 um, 699.7 um), both far from the taps.
In func the rails carry about 83 mA each, about 14 mA a tap (estimate, the
power divided evenly over the six taps). The hand-off IR reports and drop
maps come from ``make signoff``'s runs of both cases on the final database.

Clocks
------

``clk_core`` runs at 115 MHz. ``clk_reg`` runs at 57.5 MHz and rises with
every second ``clk_core`` rise. At the block's pins the two rising edges must
lie within 150 ps of each other, in either order. The paths between the two
domains are timed as synchronous paths, and every mode's SDC models the
150 ps as source latency on ``clk_reg``, with an early value of -0.15 ns and
a late value of +0.15 ns. A chip divider that lets ``clk_reg`` drift further
breaks the hold of register-to-core paths.

``clk_test`` runs at 100 MHz with a 50% duty cycle and is used only in
shift. It is asynchronous to both functional clocks. Outside shift it may
run or be held low.

The port budgets of the block's SDCs count from the mean clock arrival at
the block's port registers, so the chip's tree must bring the neighbor's
clock edge to where the block's registers see theirs. The timing models give
the block's insertion delay from each clock pin as clock tree path arcs,
whose shortest and longest values in release-5's models, over rising and
falling edges, are these.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - slow
     - typ
     - fast
   * - ``clk_core``
     - 0.70 to 5.66 ns
     - 0.43 to 3.54 ns
     - 0.29 to 2.42 ns
   * - ``clk_reg``
     - 4.97 to 5.68 ns
     - 3.12 to 3.55 ns
     - 2.09 to 2.40 ns

The shortest ``clk_core`` figure is the phase counter's, just behind the
root mux. At the slow corner the banks' clock pins are reached at 2.57 to
2.78 ns (mean 2.65 ns), the 6,007 flops of the four core trees at a mean of
5.19 ns and the register tree's 370 sinks at 5.27 ns, from the clock ports
without derates (``scripts/clock_trees.tcl`` in ``make signoff``,
release-5).

Resets
------

Both resets are active low and may be asserted at any time. Each must stay
low for the minimum length given under Resets in :doc:`specification`, four
cycles of its own clock with both clocks running, because assertion as well
as release passes through the synchronizer of its domain. The two resets
may be released in either order, and a reset of one domain alone is allowed.
A core reset leaves the register file as it is, and a register reset leaves
the core running. In ``test_mode`` both ports drive their reset nets
directly, past the synchronizers.

Refill ordering
---------------

The refill source must deliver previous-scan spokes in azimuth order, each
as a header followed by 512 data beats. Before video spoke θ0, the first of
a run, it must deliver the 15 spokes θ0 - 7 to θ0 + 7, so refill leads video
by 15 spokes at the start. After that it must stay 8 spokes ahead, delivering
spoke θ + 8 while video spoke θ is processed.

The header of spoke θ + 8 is accepted once the lock of the previous video
spoke ends, shortly after its last read, and spoke θ + 1 needs the whole of
θ + 8. The refill source therefore has about one spoke time for its 513
beats. A refill source that keeps up at one beat per cycle never stalls the
video stream. A slower one makes the next video spoke wait for its window,
and nothing is lost.

Restart after a core reset or memory BIST
-----------------------------------------

A core reset and the end of memory BIST both leave every bank tag invalid.
Both stream inputs then drop beats up to their next header, so either source
may restart in the middle of a spoke. If the next video spoke is θn, refill
must restart with previous-scan spoke θn - 7 and then follow the ordering
above. Refill may overwrite any bank until a spoke starts, so the restart
needs no knowledge of the banks' state.

Software sequences
------------------

Configuration
^^^^^^^^^^^^^

A spoke takes ``DECAY``, ``THRESHOLD`` and ``LLR_0`` to ``LLR_7`` at its
header transfer. To change them for spoke θ:

1. Wait until the header of spoke θ - 1 has transferred.
2. Write the registers and wait for every write response.
3. Let the header of spoke θ go.

A write whose response arrives after the header is taken at a later header,
and the eight likelihood words are separate registers, so a table written
across a header may be taken in part.

Memory BIST
^^^^^^^^^^^

BIST runs March C- on all sixteen banks at once in func mode at 115 MHz.

1. Write ``BIST_CTRL`` with bit 0 set.
2. Poll ``BIST_STATUS`` until bit 16 (done) is set and bit 17 (busy) is
   clear.
3. Read the fail bits [15:0]. Bit b set marks bank b as failing, and a
   clear bit passes the bank.
4. Restart refill and video as described above.

The video spoke in progress at the request completes before BIST begins, and
no further video header is accepted until BIST ends.

Scan test
---------

``rst_core_n`` and ``rst_reg_n`` are held high through shift and capture,
and ATPG must constrain them so.

Shift
^^^^^

1. Hold ``clk_core``, ``clk_reg`` and ``clk_test`` low.
2. Set ``test_mode`` high, then ``scan_en`` high, and keep the three clocks
   low while ``scan_en`` changes and for 20 ns after.
3. Run ``clk_test`` at 100 MHz, with ``clk_core`` and ``clk_reg`` held low.

The four groups then shift at 25 MHz on ``clk_test`` edges 10 ns apart.
Group g is clocked on the edges at which the phase counter holds g, so each
group takes every fourth edge. The counter is cleared by every ``clk_core``
edge outside shift, and after at least one such edge, group 0 takes the
first ``clk_test`` edge after ``scan_en`` rises. Counting that edge as edge 1,
group g is clocked on edges 4n + g + 1, and ``scan_phase`` toggles after
edges 1, 5, 9 and so on. Because it toggles after every group-0 edge, it
shows the tester which edges belong to group 0 in any case.

``scan_in[c]`` is sampled and ``scan_out[c]`` is launched on the clock of
group c / 4. With the 16 ns budgets of :doc:`interface`, the tester must
apply ``scan_in[c]`` within 16 ns after an edge of that group and hold it up
to the group's next edge, 40 ns later. ``scan_out[c]`` and ``scan_phase``
are valid from 24 ns after their launching edge up to that group's next
edge. Loading a chain of N flops takes N edges of its group, that is
4N ``clk_test`` cycles. The chain lengths are given in the chain and group
listing.

Capture
^^^^^^^

1. Hold ``clk_test``, ``clk_core`` and ``clk_reg`` low.
2. Set ``scan_en`` low with ``test_mode`` high, and keep the clocks low
   while it changes and for 20 ns after.
3. Apply exactly one launch and one capture pulse on ``clk_core``, one
   period (8.695 ns) apart. ``clk_reg`` is either held low or gets exactly
   one pulse whose rising edge is aligned with the capture edge of
   ``clk_core`` as stated under Clocks.
4. Hold the clocks low, set ``scan_en`` high and keep them low for 20 ns,
   then unload while the next pattern loads.

All groups are clocked together in capture. The banks are not clocked while
``test_mode`` is high, so their outputs hold.

The root muxes switch with ``scan_en``, and the same net drives the scan
enable of every flop. The clocks must stay low around each change, because a
running ``clk_core`` could pass a short pulse through the mux while some
flops still shift and others capture.

Chains
^^^^^^

Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` in group c / 4, on
``clk_shift0`` to ``clk_shift3``. Release-2's netlist holds 6,375 scan flops
in 16 chains of 395 to 402 flops (1.77% apart), with group shares of 25.19%,
25.07%, 24.82% and 24.93%. Chain 12 passes from the register tree to the
core tree through one lockup latch (``scan_lockup12``, open while
``clk_shift3`` is low at the register tree) after its 369th flop. The
listing gives every flop in shift order.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database, one OpenROAD session for the layout views and one for each timing
corner and each mode. ``make handoff-ir`` adds the IR reports once ``make
signoff`` has run both sign-off cases.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``tbd_integrator.gds``
     - final layout with the sixteen banks' own layout merged, a copy of
       ``build/flow/final.gds``, so that the folder stands alone
   * - ``tbd_integrator.v``
     - scan-inserted routed netlist without fill cells
   * - ``tbd_integrator.lef``
     - abstract: size, signal pins with antenna data, the twelve supply taps,
       obstructions as under Keep-outs. ``write_abstract_lef`` gives
       neither antenna data nor open taps, so ``flow/abstract.py`` completes
       its output from the database.
   * - ``tbd_integrator_{slow,typ,fast}.lib``
     - timing model of func mode at each corner, written with one corner
       loaded and without the board's driving cells
   * - ``tbd_integrator_{slow,typ,fast}_early.lib``
     - the same model with early clock-to-output delays, to be read with
       ``read_liberty -min`` for the corner
   * - ``tbd_integrator_{slow,typ,fast}.spef``
     - extracted parasitics, the nominal rules' capacitance scaled by 1.12
       (slow), 1.0 and 0.88 (fast) as sign-off scales them
   * - ``tbd_integrator_{func,shift,capture}.sdc``
     - constraints of each mode as the flat netlist takes them
   * - ``tbd_integrator_chains.txt``
     - chains traced in the final database: group, shift clock, scan ports,
       length, lockup latches and flop order
   * - ``tbd_integrator_ir.txt``, ``tbd_integrator_ir_*.png``,
       ``tbd_integrator_ir_*.log``
     - worst drop per rail with its place, the drop at 1.25 times power,
       a drop map of each rail in each case, and the analysis's own report

The late model gives each clock-to-output arc the latest arrival, so a chip
that reads it alone takes output hold from the late path, up to 2.95 ns too
late at the slow corner (``video_tready``, release-5, the smallest table
values of the two models). The early model corrects
that. Both models must be timed with propagated clocks. With ideal clocks
OpenSTA adds the clock tree path arcs to check arcs that already hold the
insertion delay. The models cover func only, with ``clk_core`` and
``clk_reg``. Shift and capture are timed on the netlist with its SPEF and
the mode's SDC, whose port delays name reference pins inside the block.

Each SDC holds the mode's clocks (``clk_core`` and ``clk_reg`` in func and
capture, ``clk_test`` and the generated ``clk_shift0`` to ``clk_shift3`` on
the group gates in shift), the source latency that aligns ``clk_reg`` with
``clk_core``, case analysis on ``test_mode``, ``scan_en`` and the idle
clocks, the port budgets, and the output delay of ``scan_phase`` on
``clk_shift0``.

Hand-off checks
---------------

``make handoff-checks`` runs three scripts on the views against the final
database. Each stops with an error on a missing file. Each was run once on a
deliberately altered copy and failed there.

.. list-table::
   :header-rows: 1
   :widths: 18 32 26 24

   * - check
     - covers
     - does not cover
     - release-5
   * - ``scripts/check_liberty.sh``
     - at each corner, the worst setup and hold slack at every port, from an
       OpenROAD session on the routed netlist with the corner's SPEF against
       an OpenSTA session on the late and early models, under the same
       clocks, port delays, case analysis and 10 fF loads. A figure must
       agree within 5 ps or 1% of the block's arrival.
     - shift and capture, derates and uncertainty (the model has none), input
       slews other than ideal, loads other than 10 fF, removal at the reset
       ports (not checked in the block's own constraints), the clock tree
       path values
     - passes, 696 figures a corner. Largest difference: slow 0.0012 ns
       of the 0.0615 ns allowed, typ 0.0010 of 0.0387 ns, fast 0.0010 of
       0.0254 ns, all at ``score_tdata[58]``
   * - ``scripts/check_lef.py``
     - size and class, every pin's direction, use, layer and shapes against
       the database, north and west order and layers, the west pitch and
       ``clk_core`` at mid-height, six TopMetal1 taps a rail, obstructions
       covering Metal1 to Metal5 and TopMetal1 outside the taps, nothing on
       TopMetal2, antenna data on every signal pin
     - the antenna values themselves, which come from the same database,
       and the GDS
     - passes, 392 pins
   * - ``scripts/check_chains.py``
     - traces the 16 chains in the Verilog netlist through buffers and hold
       cells and compares each chain's group, shift clock, ports, length,
       lockup latches and flop order with the listing, and the length
       spread and group shares with the specification's limits
     - that the chains shift, which the scan shift simulation of ``make
       signoff`` covers, and the lockup latch's timing
     - passes, 16 chains of 395 to 402 flops

Each check failed on its bad inputs. The model check found 158 misses at
the slow corner on eco-4's views as first written, with the late model
standing in for the early one (the largest 2.26 ns, output hold of
``video_tready``), and one miss on a copy whose setup arc on
``video_tdata[0]`` was raised by 50 ps. The abstract check gave 1,159
errors on ``write_abstract_lef``'s own output, which has no antenna data,
covers the taps with the TopMetal1 obstruction and stops its obstructions
1.3 um short of the east edge, and three errors on a copy with two north pins
swapped. The chain check failed on a listing with two flops swapped and on a
netlist with the lockup latch's input cut.

The GDS itself is checked by sign-off. In release-5 the sign-off DRC and LVS
of this GDS pass.
