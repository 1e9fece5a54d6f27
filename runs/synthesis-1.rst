First synthesis and the lane count
==================================

The first synthesis of the full RTL (flow/synth.tcl, delay-mapping ABC script
against the slow Liberty) was run at both lane counts. The per-unit counts
come from the hierarchical pass, which optimizes nothing across module
boundaries, and the totals from the flat netlist that the flow places.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 8 lanes
     - cells, 4 lanes
   * - lanes (``llr_table`` included)
     - 12,672
     - 8,220
   * - ring buffer and bank mux (16 banks included)
     - 11,998
     - 11,972
   * - warp
     - 5,936
     - 5,892
   * - score stream
     - 5,165
     - 5,176
   * - spoke control
     - 5,005
     - 5,019
   * - register file
     - 1,925
     - 1,885
   * - detections, peaks, refill, video, BIST, clocks
     - 2,835
     - 3,018
   * - hierarchical total
     - 45,536
     - 41,182
   * - flat netlist, banks excluded
     - 40,040
     - 37,059

Both settings are over the planned 31,000 cells. The 4-lane setting is
nearer, so ``LANES`` was set to 4. At 4 lanes a spoke takes 1,024 cycles
plus fill, and the video-to-score latency is 11 cycles, exactly the limit,
because cells 4 to 7 of a beat run one cycle behind cells 0 to 3.

The largest departures from the plan's estimates are the warp (5,900
against 4,000, from the pipelined band multiplier and the 64-entry azimuth
shift array) and the streams (score FIFO of 16 entries of 65 bits). The
delay-mapping ABC script upsizes and duplicates gates, and an area script
was not tried on the full design. These remain open against the size
target.
