Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below changed the design, and none was left
without a fix. A run or test named in the last column is the one that covers
the finding, and its result is given in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With dr = 0 and da = +6 in band 0 and +5 in band 1, cell 63 took
       range 64 from the wrong spokes and missed a score of 200 at
       (θ + 7, 64).
     - serious
     - a cell's band is that of its compensated range, and the bank mux
       adds byte 0 under the previous band's window and byte 7 under the
       next one (80 bits)
     - model and bench run directed, case band_edge, dr = 0 and a shift
       that is not a multiple of 8
   * - O2
     - A header one cycle after beat 511 applied the new decay, table and
       threshold to beats 506 to 511 of the earlier spoke.
     - serious
     - each spoke's values travel down the pipeline with its beats
     - bench run directed, case config_switch
   * - O3
     - At 6 lanes a spoke would take 682.67 cycles.
     - serious
     - ``LANES`` is 8 or 4, and the first synthesis reports both
     - cell counts of both settings in the first synthesis record
   * - O4
     - One address register per bank pair could not serve a refill write
       and a read of the facing bank.
     - minor
     - each bank has its own address and enables
     - bench run workload
   * - O5
     - At dr = -1 the range-end rule dropped cell 0's in-range neighbor,
       and a 9-bit lead address wrapped (516 read word 4).
     - minor
     - a neighbor outside 0 to 4,095 reads as zero, and the address is
       formed unwrapped
     - bench run directed, case range_ends
   * - L1
     - Groups of 26.5% and 23.5% give chains 12.8% apart.
     - serious
     - largest group at most 1.04 times the smallest, assigned by bank
       pair, lane and FIFO slice
     - scan-target check after synthesis and on the scan netlist
   * - L2
     - A core reset at refill beat 300 spliced two spokes into one bank or
       shifted the window by 15 spokes without an error.
     - serious
     - refill header with azimuth, a tag per bank, video waits for its
       window's tags, refill drops beats up to a header after reset
     - bench runs reset_core and powerup_refill
   * - L3
     - BIST started mid-spoke lost reads and refill beats, broke the idle
       cycle around ``A_BIST_EN`` and left zeros in banks tagged valid.
     - serious
     - start only when idle, streams not ready, idle cycles around
       ``A_BIST_EN``, tags cleared at the end
     - bench run bist
   * - L4
     - The phase counter on ``clk_test`` alone was unclocked in func and
       capture.
     - serious
     - counter clocked by the core root mux output, cleared outside shift
     - ``signoff run --early`` in all three modes
   * - L5
     - A lagging ``clk_reg`` ate the hold of register-to-core paths, and a
       short register tree brought group 2 and group 3 edges within 7 ns.
     - serious
     - alignment bound at the pins modelled as source latency, register
       tree built to the core tree's insertion delay
     - hold in func and capture, shift-edge separation script
   * - L6
     - An AXI4-Lite access to a core register during a core reset had no
       outcome.
     - minor
     - the access waits until the core leaves reset
     - bench run reset_core, with a read and a BIST start during the reset
       and in the first cycle after it
   * - B1
     - The four-level masked-maximum tree came to 8.56 to 9.6 ns against
       8.695 ns through the west top channel.
     - serious
     - even pairs west and odd pairs east, so the tree is a maximum in the
       pair, a one-hot OR and one maximum between the columns
     - placed timing of the read-register to lane-input path in the first
       placement record
   * - B2
     - The latency table left out the SRAM's input cycle, so the score
       beat came in cycle 10, not 9.
     - minor
     - table corrected to 10 cycles, credits count it
     - ``latency_cycles`` from bench run workload
   * - B3
     - With 80 um channels a column is 1,887 um tall, more than a small
       synthesis gives.
     - minor
     - channels sized to fit the 53% outline, never the outline to the
       channels
     - floorplan target check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At ψ = 0, d = 5, θ = 1024 and r = 1600 the target's old azimuth is
       1022, but the plan's sign gave da = +2 and read spokes 1025 to 1027.
       A model written from the same formula could not see it.
     - serious
     - da = -d sin(θ - ψ) / r, derived from the geometry in the
       specification
     - model geometry test with hand-computed Cartesian positions, bench
       run directed, case geometry
   * - S2
     - After BIST or a core reset the window's spokes were gone and nothing
       asked for them again, and video beats left without a header were
       never accepted, so video hung.
     - serious
     - video drops beats up to a header as refill does, refill restarts at
       the next video azimuth minus 7 and may overwrite any bank until a
       spoke starts
     - bench runs reset_core and bist, each with traffic after
   * - S3
     - ``scan_en`` switched the root muxes while ``clk_core`` ran, which
       could give a short pulse, a mixed shift and capture, and repeated
       captures.
     - serious
     - clocks held low while ``scan_en`` changes and for 20 ns after, and
       a capture of exactly one launch and one capture pulse with a stated
       ``clk_reg`` alignment
     - rule in the specification and the integration notes, and
       ``scripts/scan_shift_sim.sh``, which loads, captures and unloads
       on the stitched netlist
   * - S4
     - No port showed the phase of the divided shift clocks, so the chip
       could drive ``scan_in`` 10 ns off the group-0 edge.
     - serious
     - ``scan_phase`` output toggling on group-0 edges
     - output budget of ``scan_phase`` on ``clk_shift0``, bench run shift
   * - S5
     - An asynchronous register reset just before a header let the core
       take a mix of old, default and metastable bits, and a core reset
       changed status asynchronously under the running register domain.
     - serious
     - assertion synchronized as well as release in each domain, minimum
       lengths that include the added cycles; ``core_ready``, which the
       register file waits on, comes from a register without a clear that
       samples the core reset net, so that the core reset reaches the
       register domain through timed paths only (runs/route-14.rst, reset clear arcs)
     - bench run reset_both; ``scripts/reset_clear_timing.tcl`` with clear
       arcs timed on the final layout (``make signoff``)

Status on the last sign-off
---------------------------

Each finding's covering test or run, as it stands on release-5 (``make signoff
NUM_THREADS=14`` from a clean checkout of commit b61a89f, runs/release-5.rst),
and on the test command ``make ci`` of the same commit. A finding whose covering check fails there
stays open.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - id
     - covering test or run on release-5
     - status
   * - O1, O2, O5, S1
     - bench runs directed (cases band_edge, config_switch, range_ends,
       geometry) in the sign-off command's bench check, and the model's
       geometry self-test in ``make ci``
     - pass
   * - O3
     - the cell counts of both lane settings, written by every synthesis
       (``build/flow/cells_lanes4.txt``, ``cells_lanes8.txt``)
     - pass (both written)
   * - O4, B2
     - bench run workload (``latency_cycles`` 11, within the limit)
     - pass
   * - L1
     - the scan-target check of ``make ci`` and the chain check of the
       hand-off (16 chains, 1.77% apart, group shares 24.82% to 25.19%)
     - pass
   * - L2, L3, L6, S2
     - bench runs reset_core, powerup_refill, bist and reset_both, and the
       memory BIST with a faulty bank on the final netlist
     - pass
   * - L4
     - ``signoff run --early`` in ``make ci``, and the sign-off command's
       constraint checks in all three modes on the routed database
     - pass
   * - L5
     - hold in func and capture on the routed database, and the shift-edge
       separation script
     - pass (hold +0.121 ns fast in every mode, smallest shift-edge gap
       8.837 ns)
   * - B1
     - setup in func on the routed database, which times the
       read-register to lane-input path
     - pass
   * - B3
     - the floorplan target check of ``make ci``
     - pass
   * - S3
     - ``scripts/scan_shift_sim.sh`` on the final netlist (load, one
       capture, unload through every chain), and the rule in the
       specification and the integration notes
     - pass
   * - S4
     - the output budget of ``scan_phase`` on ``clk_shift0`` (setup and
       hold in shift on the routed database) and bench run shift
     - pass
   * - S5
     - bench runs reset_both and axil (no core-domain read completes while
       the core reset net is low), and ``scripts/reset_clear_timing.tcl`` on
       the final layout
     - pass (the check of d35c0f9, which leaves out the clear arcs that
       cannot change a capture, with its reasons in runs/reset-clear.rst:
       core reset to ``s_axil_rdata`` +0.422 ns slow), bench runs
       reset_both and axil pass
