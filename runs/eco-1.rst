Change stage on route-7 (eco-1)
===============================

``flow/eco.tcl`` at commit b43496b, run by hand at eight threads on route-7's routed
database (``7_route.odb`` of the clean checkout at commit 94b57f8), with the
synthesized netlist and scan listing of the same checkout.

Before the change
-----------------

The flow's extraction, scaled by 1.12 and 0.88 as sign-off scales it, read route-7
close to the sign-off run:

=====================  ==================  ==================
Figure                 flow, eco-1 start   sign-off, route-7
=====================  ==================  ==================
setup, func, slow      -3.276 ns           -3.125 ns
hold, func, slow       -0.810 ns           -0.755 ns
hold, func, fast       -0.590 ns           -0.552 ns
=====================  ==================  ==================

Steps
-----

=====================================================  =========================================
Step                                                   Result
=====================================================  =========================================
clock-leaf drivers over 170 ps slew (slow) upsized     10 ``sg13g2_buf_8`` made ``sg13g2_buf_16``
tree balance (``balance_trees``)                       latest core subtree 4.502 ns, latest bank
                                                       subtree 4.107 ns: 13 core and register
                                                       subtrees padded to 5.071 to 5.160 ns with
                                                       131 ``sg13g2_buf_2``
``repair_design``                                      24 slew, 22 capacitance and 61 long-wire
                                                       misses; 75 buffers, 5 cells resized
setup repair, test case analysis lifted                491 endpoints, WNS -1.667 ns; after it
                                                       75 endpoints, WNS -0.736 ns, 146 cells
                                                       resized and no buffer (RSZ-0075 on every
                                                       buffering try)
hold repair, margin 0.05 ns, scan paths timed          2,467 endpoints; 602 buffers, WNS +0.051 ns
antenna diodes                                         336 at the 336 pins of 314 nets over a
                                                       ratio
legalization, unchanged cells locked                   1,953 nets with a new, resized or moved
                                                       cell
detailed route of every signal net from the guides     see below
=====================================================  =========================================

Two earlier attempts of the same stage stopped: the first in the detailed router with
DRT-1010 (a non-orthogonal wire) on 80 nets that had kept their wires, after which
every signal wire is removed ahead of the detailed route (commit 0ef880b); the second
in ``filler_placement``, which got an empty list of fill cells (commit b43496b).

After the change
----------------

The detailed router ended with 3 violations (Metal5 shorts over the straps of bank 0 of
pair 2), and ``check_antennas`` found 94 nets over the rules. The flow's extraction
after the stage read setup -3.464 ns (TNS -600.9) and hold -0.683 ns at the slow corner,
hold -0.422 ns at the fast one.

Sign-off run
~~~~~~~~~~~~

``signoff run`` on the stage's database (GDS and views made by hand from it with
``flow/gds.py`` and ``flow/views.tcl``), with the pending list of commit b43496b; the
shift IR case ran alone with ``-D power_case=shift``.

==========  ==========================================  ==========================
Check       eco-1                                       route-7
==========  ==========================================  ==========================
drc         passes                                      passes
lvs         1 short (VDD and VSS with a net of pair 2)  1 short (VDD with a net)
routing     3 shorts on Metal5                          1 short on Metal5
antenna     94 nets                                     319 nets
setup       -3.270 ns (func, slow), 448 endpoints       -3.125 ns, 181 endpoints
hold        -0.166 ns (func, slow), 3 endpoints;        -0.755 ns, 461 endpoints;
            -0.197 ns fast, 25 endpoints                -0.552 ns fast, 1,492
recovery    -1.074 ns (func), -1.691 ns (capture)       -1.129 ns (capture)
removal     -0.639 ns (func, slow)                      passes
electrical  149 slew and 40 capacitance pins (slow)     75 and 26
clocks      5 pins over 150 ps (worst 506 ps);          7 pins (worst 251 ps)
            port skew 0.504 ns against 0.5 ns
ir, func    VDD 0.97 % (11.6 mV)                        VDD 0.96 %
ir, shift   VDD 0.85 %, VSS 0.75 %                      VDD 0.85 %, VSS 0.75 %
==========  ==========================================  ==========================

Every other check passes, as on route-7. The electrical check also lists 7 ports that
meet logic with no buffer: ``clk_test`` at the root selectors and six ``scan_in`` ports
at the first scan data pin of their chain, as in route-7's netlist.

Own checks on the netlist: scan shift 65 passed, four-state 24 passed, shift edges 8
passed (smallest gap 7.729 ns, groups 3 to 0, slow), memory BIST 38 passed (the faulty
model fails bank 9 alone). The clock-tree check fails: the register tree ends 0.848 ns
after the core trees' mean at the slow corner.

Causes
~~~~~~

- The padded trees left the reset synchronizers on the root nets about 4 ns early.
  Hold repair then put 1.6 ns of delay cells on the synchronizer's output to meet
  removal at the nearest reset pins, and recovery at the far ones missed.
- The legalizer scattered each pad chain over the free sites around its root in no
  order. Single links carried up to 113 fF, and the register tree ended 1.35 ns after
  its target (6.45 ns against 5.10 ns on the flow's extraction).
- The incremental global route of the changed nets ran with the placement's layer
  derating, not the route stage's. 92 nets got guides spanning more than twice, and
  over 200 um beyond, the box of their pins (48 in route-7), the worst 3.5 mm beyond it.
  The worst setup path crosses one such net: ``wire2753`` drives 1.49 pF where its two
  pins stand 702 um apart.
- Setup repair could only resize cells, since every buffering try failed (RSZ-0075).
  The gate enables kept slews of 6 to 7 ns, which neither repair pass mended.

These are the changes of commit 479f14c and after (eco-2).
