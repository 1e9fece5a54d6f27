First clock tree
================

The tree was built from the stitched, placed database (place-4, 4 lanes,
16 chains) by ``flow/cts.tcl``. Before the tree, one repair pass ran with the
functional case analysis lifted, because placement had left ``scan_en`` on
6,318 pins and ``test_mode`` unbuffered. The group gates were moved to the
centroid of their sinks, and the trees were built with sink clusters of 8 (the
kit's fanout limit) and buffer distance 150 um. The four core trees and the
register tree were then padded at their gates with ``sg13g2_buf_2`` chains so
that all five arrive together, and the bank branch was left short.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - group 0
     - 3.622
     - 0.260
     - 1.547
     - 0.129
   * - group 1
     - 3.639
     - 0.238
     - 1.554
     - 0.116
   * - group 2
     - 3.617
     - 0.234
     - 1.547
     - 0.108
   * - group 3
     - 3.641
     - 0.232
     - 1.556
     - 0.113
   * - register (``clk_reg``)
     - 3.661
     - 0.256
     - 1.655
     - 0.132
   * - banks
     - 2.587
     - 0.035
     - 1.098
     - 0.018

The channel registers that drive the banks' inputs see their clock at 3.650 ns
(slow) and 1.562 ns (fast), so the bank clock leads them by 1.063 ns and
0.464 ns. At the fast corner that lead is less than the plan's 1 ns, and the
input hold of the macros is met there by hold buffers instead.

After the tree the functional constraints were read again with
``clock_tree_built`` set, and setup and then hold were repaired with both
corners loaded (hold margin 30 ps, 533 hold buffers on 1,093 endpoints).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS
     - -0.001 ns
     - +2.906 ns
   * - setup TNS
     - -0.001 ns
     - 0
   * - hold WNS
     - +0.056 ns
     - +0.028 ns

Slack here rests on placement parasitics. Utilization with the tree and
repairs is 57%.

The shift-edge script read the propagated edges of the four groups in the
shift constraints on this database::

    edges     slow group 3 to 0   9.300 ns  PASS
    edges     fast group 3 to 0   9.687 ns  PASS

The smallest separation is 9.30 ns at the slow corner, against the 7 ns
target.

Reset-to-Q paths into the other domain are not timed by default, because
OpenSTA disables clear arcs. With them enabled on this database, the register
reset reaches core registers with 3.78 ns of setup slack and 0.41 ns of hold
slack, while the core reset reaches ``s_axil_rdata`` 1.64 ns late. That path
is open.
