Own sign-off checks on route-6
==============================

The project's own checks were run on the routed database of route-6
(``final.odb``, its chain listing ``scan_chains.txt`` and the slow and fast
SPEF written by the views stage), each as the ``signoff`` target of the
Makefile calls it, with ``CHECKS_DIR`` pointing outside the build folder.
Four of the five checks pass. The clock-tree check fails on the design,
because the register tree ends about 2 ns before the core trees.

.. code-block:: sh

   bash scripts/scan_shift_sim.sh final.odb scan_chains.txt
   bash scripts/four_state_sim.sh final.odb
   DATABASE=final.odb SPEF_SLOW=tbd_integrator_slow.spef SPEF_FAST=tbd_integrator_fast.spef \
     openroad -exit -no_init scripts/shift_edges.tcl
   bash scripts/mbist_netlist_sim.sh final.odb
   DATABASE=final.odb SPEF_SLOW=tbd_integrator_slow.spef SPEF_FAST=tbd_integrator_fast.spef \
     openroad -exit -no_init scripts/clock_trees.tcl

Each was run again with its self-test (``--self-test`` or ``SELF_TEST=1``)
on the same database.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - check
     - result
     - figures
     - self-test
   * - scan shift
     - pass, 65 checks
     - 16 chains of 395 to 402 flops flushed for 466 shift cycles, loaded,
       captured and unloaded (1,270 shift cycles of four ``clk_test``
       periods), every flop at its listed position, ``scan_phase`` toggling
       on every group-0 edge
     - a cut in chain 1 fails 3 checks, two swapped flops in chain 0 fail 2
   * - four-state reset
     - pass, 24 checks
     - none of the 12 control outputs unknown in reset or in the 64 core
       cycles after both resets are released
     - a register reset released before its first edge fails 12 checks
   * - shift edges
     - pass, 8 gaps
     - smallest gap 7.149 ns slow (group 2 to 3), 8.959 ns fast (group 2
       to 3)
     - group 1 moved 4 ns late leaves 3.460 ns to group 2, which fails
   * - memory BIST
     - pass, 38 checks
     - ``BIST_STATUS`` 0x00010000 with all 16 banks sound, 0x00010200 with
       bank 9 bit 17 stuck at 1, so bank 9 fails alone
     - the faulty run judged as sound fails on bank 9 only
   * - clock trees
     - fail, 2 of 2
     - register tree 2.045 ns (slow) and 0.581 ns (fast) before the mean of
       the core trees, against 0.150 ns; utilization 56.9%
     - a register gate 3 ns late, a clock-path slew limit of 0.1 ns and a
       missing database all fail

The shift-edge gaps are the earliest flop of the next group less the latest
flop of the group, with the SDC's 5% derates.

.. list-table::
   :header-rows: 1

   * - corner
     - 0 to 1
     - 1 to 2
     - 2 to 3
     - 3 to 0
   * - slow
     - 9.856
     - 7.460
     - 7.149
     - 9.014
   * - fast
     - 9.741
     - 9.149
     - 8.959
     - 9.443

The clock trees are measured in func from the clock port to every clock pin
below each gate, without derates. Skew is the latest less the earliest sink.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
   * - core0
     - 1,606
     - 8.044
     - 0.530
     - 2.788
     - 0.340
   * - core1
     - 1,598
     - 9.361
     - 0.549
     - 3.195
     - 0.296
   * - core2
     - 1,582
     - 8.323
     - 0.634
     - 2.983
     - 0.316
   * - core3
     - 1,220
     - 7.693
     - 0.463
     - 2.722
     - 0.284
   * - reg
     - 370
     - 6.352
     - 0.445
     - 2.353
     - 0.211
   * - bank
     - 32
     - 6.277
     - 0.164
     - 2.367
     - 0.083

The core trees are twice the 4.2 ns of the cts-5 placement estimate at the
slow corner, and core1 ends 1.3 ns after core0. The register tree was padded
at the clock-tree stage to the core trees' estimate and now falls short of
them on the routed clock nets. The same long gate-output nets give the worst
clock slew, which is the same in every mode:

.. code-block:: text

   trees     slow func    slew  9540 clock pins  worst  6.198 ns at clock_mouth_core1_59574/A, no clock-path limit in constraints/func.sdc
   trees     fast func    slew  9540 clock pins  worst  2.239 ns at clock_mouth_core1_59574/A, no clock-path limit in constraints/func.sdc

No SDC of the three modes, nor the sign-off command's constraint file, sets
``set_max_transition`` on clock paths, so the slew carries no verdict of its
own here. At the slow corner it is over the kit's default limit of 2.507 ns,
which the command's electrical check judges.

Script changes
--------------

.. list-table::
   :header-rows: 1

   * - script
     - before
     - after
   * - ``clock_trees.tcl``
     - slew not measured, func only
     - slew at every clock pin at both corners in func, shift and capture,
       failing over a clock-path or design limit that the SDC sets
   * - ``clock_trees.tcl``
     - register tree padded by ten buffers in the self-test
     - register gate delayed by 3 ns, and the shift of its mean checked
   * - ``clock_trees.tcl``
     - an antenna diode on a clock net fails as a leaf
     - diode pins are passed over in the walk
   * - ``clock_trees.tcl``
     - report written under ``FLOW_BUILD``
     - under ``CHECKS_DIR`` when it is set
   * - ``mbist_netlist_sim.sh``
     - no self-test
     - ``--self-test`` judges the faulty run against the sound result
   * - the three netlist simulations
     - cell models taken as written, a failed compile could leave an old
       image in the four-state run
     - fail when no cell models are written, old image removed first

Ten buffers at the register gate made that tree 0.83 ns earlier at the slow
corner, because they take the long gate-output net off the gate, so that
self-test passed only because the check already failed. The annotated delay
moves the register mean by exactly 3.000 ns.

The netlist simulations take fill, decap and antenna cells from the Liberty
file as empty modules. A copy of the route-6 netlist with ``sg13g2_antennanp``
on a group clock, the core root clock and a reset net, and an added fill
and decap cell, passed the four-state run with 24 checks. Route-6 already
contains 183,194 fill cells and 24 ``sg13g2_buf_16`` drivers.

Not checked
-----------

The scan and BIST simulations are zero-delay, so hold at a corner in shift is
left to static timing in the shift mode. Up to 216 captured bits a chain are
unknown in the scan capture step; they match an unknown expectation and pass.
The Makefile's ``self-tests`` target does not run the BIST self-test.
