Fitted wire parasitics and the clock drivers
============================================

Route-6 met setup at global route (-0.550 ns after repair) and missed it by 7.4 ns on
the flow's extraction, and by 8.55 ns in the sign-off run. Place-11, cts-6 and the
route-7 attempts below take the flow from a clean checkout (``make signoff``) with the
changes that this gap called for.

Causes in route-6
-----------------

Two faults made up most of the gap.

- Every estimate before extraction used the technology LEF's capacitance, about half
  of what extraction gives. A buffer that drove 99 fF at global route drove 449 fF
  extracted, and repair at placement and global route left single ``sg13g2_buf_1``
  cells on 1 to 2 mm nets.
- The ``sg13g2_lgcp_1`` group gates and the ``sg13g2_mux2_2`` root selector drove
  their trunks themselves. The group 1 gate drove 969 fF with a 6.1 ns slew, and the
  core trees ended 7.7 to 9.4 ns after the clock edge at the slow corner, against
  4.2 ns on placement parasitics.

Route-6 also had 805,352 LVS faults where the core rails ran under the banks, and
386,564 supply pins of late cells on no net.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - file
   * - per-layer resistance and capacitance fitted by least squares to route-6's
       extraction (48,805 nets, median error 9.7% on nets over 10 fF), scaled 1.12
       and 0.88 at the slow and fast corners as sign-off scales them
     - ``scripts/rc_fit.py``, ``flow/setup.tcl``
   * - an ``sg13g2_buf_16`` beside every clock gate and root selector; a tree on
       each root net
     - ``flow/cts.tcl``
   * - rows cut 1 um around each bank before the grid
     - ``flow/floorplan.tcl``
   * - repair breaks nets over 1,000 um; repair buffers join a channel fence only
       in or beside it
     - ``flow/setup.tcl``, ``flow/channels.tcl``
   * - ``global_connect`` after fill
     - ``flow/route.tcl``

Placement and tree
------------------

Place-11 (clean checkout of commit ec2531e) ends at -0.014 ns of setup at the slow
corner with ideal clocks. Cts-6 ends at +0.024 ns of setup at the slow corner and
+0.022 ns of hold at the fast corner, with the core trees at 3.37 to 3.41 ns and the
register tree at 3.49 ns (slow, placement parasitics, ``cts_trees.txt``).

Antenna diodes before global route
----------------------------------

A diode beside every sink more than 300 um from its driver was tried first (4,237 to
4,270 diodes). The first global route of the same tree database then overflowed as
follows. Without diodes it gave 22 units at pin edges and none elsewhere at four
and eight threads. The diodes were dropped (commit 7b1d574).

.. list-table::
   :header-rows: 1

   * - run
     - diodes
     - threads
     - overflow at bank pin edges
     - overflow elsewhere
   * - trial on cts-6 (main build)
     - 4,237
     - 4
     - 23
     - 1
   * - clean checkout, first attempt
     - 4,237
     - 8
     - 27
     - 13
   * - clean checkout, second attempt
     - 4,270
     - 8
     - 56
     - 39
   * - trial on cts-6, 20 iterations
     - none
     - 4 and 8
     - 22
     - 0

With the diodes, repair after global route also left a diode that the legalizer could
not place (DPL-0017).

Route-7
-------

The route stage of the clean checkout, restarted at commit 7b1d574 with the earlier
stages' outputs unchanged, gave:

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow
     - hold, slow
     - overflow
   * - first global route, before repair
     - -7.645 ns (TNS -3,065)
     - -1.239 ns
     - 18 at pin edges, 4 elsewhere
   * - after repair_design and a new global route
     - -4.915 ns
     - -1.144 ns
     - 23 at pin edges
   * - after setup repair
     - -2.994 ns
     - 3,399 endpoints late
     -
   * - resumed after repair_design: new global route
     -
     -
     - 25 at pin edges, 1 elsewhere
   * - resumed: after setup and hold repair
     - -3.065 ns
     - +0.030 ns (969 endpoints repaired)
     - 47 at pin edges, 28 elsewhere

The worst path before repair ran through an ``sg13g2_nand3_1`` that the global
route left with 544 fF (7.3 ns slew), a net that placement had estimated short. On
global-route parasitics the trees moved apart: the means at the slow corner, from the
database after repair_design, were

======  ========  ========  ========
Tree    Mean      Earliest  Latest
======  ========  ========  ========
core0   4.159 ns  3.676 ns  4.574 ns
core1   3.918 ns  3.631 ns  4.156 ns
core2   5.207 ns  4.718 ns  5.643 ns
core3   4.115 ns  3.858 ns  4.738 ns
reg     4.208 ns  3.940 ns  4.519 ns
bank    3.370 ns  3.049 ns  3.796 ns
======  ========  ========  ========

against 3.37 to 3.49 ns on placement parasitics. The drivers' trunks to the channel
mouths run through the congested mouths, and the global route lengthens them: the
core2 driver carries 888 fF. Hold repair then worked on 3,399 endpoints, from a TNS
of -1,057 ns to -703 ns after 650 iterations in 35 minutes, and was stopped.

The stage was resumed from its database after repair_design (``ROUTE_RESUME=design``,
commit 69f0ef0), with hold repair bounded to 2% more cells. The fresh global route
of the same database found 969 hold endpoints instead of 3,399, and hold repair met
them with the 0.03 ns margin. Setup stayed at -3.065 ns (``peaks.beat_peak_q``). The
global route after that repair overflowed by 47 units at pin edges and 28 elsewhere,
over the limits of that commit (60 and 20), and the stage stopped. A third attempt,
resumed the same way at commit 94b57f8 with limits of 80 and 40, repeated the repair
exactly and passed the same global route (47 and 28). On that route the timing read
setup -3.456 ns and hold -0.720 ns at the slow corner and -0.556 ns at the fast corner:
the fresh route had moved the trees again after hold repair. The detailed router
went from 41,920 violations to one short after 60 iterations. The flow's own checks
on the routed database then read:

=========================================  ================================
Check                                      Result
=========================================  ================================
router violations                          1 (short)
antenna (``check_antennas``)               319 nets
setup, slow (flow extraction, nominal RC)  -2.377 ns, TNS -38.3 ns
hold, slow / fast                          -0.727 ns / -0.664 ns
=========================================  ================================

Route-6 read -7.391 ns of setup (TNS -2,743 ns) on the same extraction.

Sign-off run
------------

``make signoff`` on route-7 (clean checkout at commit 94b57f8, eight threads) ran the
sign-off command in func with power from the func workload. The detailed DRC and LVS
decks were cut off by the end of a session and ran again with ``signoff run --only
drc,lvs`` on the same database; the shift IR case ran with ``-D power_case=shift``.

==========  ======================================================================
Check       Result
==========  ======================================================================
drc         passes (3 of 3 items, 2,237 s)
lvs         one short, VDD with ``ring.merge.pair_reduced[179]`` (the router's short);
            the other 9 items pass, so the rails under the banks (route-6) are gone
grid        passes
ir, func    VDD 0.96 % (11.5 mV), VSS 0.80 % (9.6 mV); the limit is 1.6 %
ir, shift   VDD 0.85 % (10.2 mV), VSS 0.75 % (9.0 mV), 67.6 mW
antenna     319 nets, worst ratio 344 on Metal4 against 200
slack       setup -3.125 ns (func, slow), an ``sg13g2_a21oi_1`` on a 515 fF net;
            hold -0.755 ns (func, slow) at bank 0 of pair 1's write data; recovery
            -1.129 ns from ``rst_core_n`` in capture; hold -0.312 ns from
            ``scan_in[0]`` in shift
electrical  75 pins over the slew limit and 26 over the capacitance limit (func, slow),
            worst 7.307 ns at ``clocks.group[3].gate.latch_gate/GATE``
clocks      7 of 6,382 clock pins over 150 ps at the typical corner (worst 251 ps)
routing     the one short
==========  ======================================================================

The other checks (lock, design, size, structure, bench, equiv, crossings, placement,
coverage, parasitics, corners, macros, gatesim, exceptions, power, sdc, constrained,
rtl, mutants) pass.

Own checks on route-7's netlist
-------------------------------

Run from the same checkout on ``final.odb`` and the views' SPEF:

===============  ===========================================================
Check            Result
===============  ===========================================================
scan shift       65 passed: 16 chains of 395 to 402 flops
four-state       24 passed
shift edges      8 passed; smallest gap 8.474 ns (groups 2 to 3, slow)
memory BIST      38 passed; the faulty model fails bank 9 alone
clock trees      fails: the register tree is 0.441 ns early against the core
                 trees' mean at the slow corner (0.325 ns fast), limit 0.150 ns
===============  ===========================================================

Open
----

- The trees drift between each estimate and the next: on global-route parasitics
  core2 read 5.21 ns, and on the extraction its subtrees read 3.88 to 4.30 ns (nominal
  RC, slow cells), so padding on global-route parasitics would unbalance the routed
  trees. The change stage balances them on the extraction instead.
- The global route's overflow in the channels of pairs 2 and 3 changes from run to run
  of the same database (18 to 75 units), so a limit on it passes or stops the stage by
  chance. The mouths of those channels need more room or fewer crossings.
- The register tree's match with the core trees, and the skew inside the spine
  subtrees (up to 0.83 ns in core0), which padding at a subtree's root does not
  change.
