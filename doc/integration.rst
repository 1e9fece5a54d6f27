Integration notes
=================

The chip places ``tbd_integrator`` with its long edge facing the memory
subsystem, connects the four streams on the north edge in the neighbor's pin
order, and brings AXI4-Lite, clocks, resets and test control to the west
edge. The notes below give what the chip must guarantee for the block to
work and to meet its sign-off.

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

Resets
------

Both resets are active low and may be asserted at any time. Each must stay
low for the minimum length given in :doc:`specification` with the clocks
running, because assertion as well as release passes through the
synchronizer of its domain. A core reset leaves the register file as it is,
and a register reset leaves the core running.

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

1. Write ``BIST_CTRL`` with bit 0 set.
2. Poll ``BIST_STATUS`` until bit 16 (done) is set and bit 17 (busy) is
   clear.
3. Read the fail bits [15:0]. A set bit marks a failing bank.
4. Restart refill and video as described above.

The video spoke in progress at the request completes before BIST begins, and
no further video header is accepted until BIST ends.

Scan test
---------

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

Power and IR drop
-----------------

``VDD`` and ``VSS`` each enter at six TopMetal1 taps, three on the north edge
and three on the south. The chip connects its TopMetal2 grid to all twelve.
TopMetal2 belongs to the chip and the block uses none of it.

The block has no hardened level below it, so its share of the 2% static IR
limit is the whole 2% at 1.25 times power, which is 1.6% at each case's own
power. This figure counts from the taps down, and the chip's drop to the taps
adds to it. It holds in functional mode at the sustained workload's activity
and in shift with all four groups shifting at 25 MHz.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - content
   * - GDS
     - final layout
   * - LEF
     - abstract with pins, obstructions and the supply taps
   * - Liberty
     - timing model of the block, one file per corner
   * - netlist
     - scan-inserted final netlist
   * - SPEF
     - extracted parasitics, one file per corner
   * - SDC
     - constraints for func, shift and capture
   * - chain and group listing
     - every chain, its group, length and flop order
   * - IR reports
     - static IR drop in functional and shift mode

The Makefile builds these views from the final database. Measured figures
for timing, area and IR drop are given in the run records.
