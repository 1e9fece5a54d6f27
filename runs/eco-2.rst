Change stage on route-7, second version (eco-2)
===============================================

``flow/eco.tcl`` run by hand at six and eight threads on route-7's routed database, in
two parts: the change up to the legalized database at commit 479f14c (``ECO_STOP=placed``),
then a full global route with the route stage's layer derating and the detailed route
(``ECO_RESUME=groute``). The second part ran the eco.tcl that first set the route
stage's derating; it is the ``ECO_RESUME=groute`` path of the later commits.

Changes since eco-1
-------------------

- The reset synchronizers get chains of ``sg13g2_dlygate4sd3_1`` to the trees' target of
  5.107 ns: one chain for both stages of the core synchronizer and one for each stage of
  the register synchronizer, 8 cells each, ending at 5.471, 5.587 and 5.590 ns at the
  slow corner (each cell adds about 0.55 ns, so the last overshoots).
- The five clock-gate enable nets over 1 ns of slew got an ``sg13g2_buf_8`` each.
- The pads of every chain were placed again along a nearest-neighbour path from the
  chain's root after legalization: 228 pads moved, longest link 43.2 um.
- Every guide came from a new full global route under the route stage's derating
  (Metal3 0.3, Metal5 0.0): 30 overflowed gcells. The first try of this route, under the
  placement's derating, had 1,112 and was stopped.

Steps
-----

=====================================================  =========================================
Step                                                   Result
=====================================================  =========================================
clock-leaf drivers over 170 ps slew (slow) upsized     10
tree balance                                           131 pads, as in eco-1
setup repair, test case analysis lifted                2,830 endpoints, WNS -3.580 ns (the reset
                                                       recovery with the padded synchronizers);
                                                       after it WNS -0.736 ns, 75 endpoints
hold repair                                            862 endpoints, 599 buffers
antenna diodes                                         350
detailed route                                         0 violations
=====================================================  =========================================

On the flow's extraction after the stage the core and register subtrees read 4.89 to
5.30 ns at the slow corner and the bank subtrees 2.99 to 3.27 ns. Guides of 90 nets span
more than twice, and over 200 um beyond, the box of their pins, the worst 1.66 mm beyond
it (route-7: 48 nets, 1.33 mm).

The flow's extraction after the stage read setup -3.821 ns (TNS -1,092) and hold
+0.096 ns at the slow corner, hold -0.045 ns at the fast one, and ``check_antennas``
found 203 nets over the rules.

Sign-off run
------------

``signoff run`` on the stage's database, with GDS and views made from it by
``flow/gds.py`` and ``flow/views.tcl``, and the shift IR case alone with ``-D
power_case=shift``. The verdict lists routing and LVS as failed only because their
pending rows of the time had nothing left under them.

==========  ===========================================================================
Check       eco-2
==========  ===========================================================================
drc         passes (862 KLayout rules)
lvs         passes: 224,044 instances, 52,038 nets, 392 ports; 0 opens, 0 shorts
routing     passes: 0 violations, 0 shorts, 0 opens
grid        passes
ir, func    VDD 0.97 % (11.6 mV), VSS 0.81 % (9.7 mV), 86.8 mW; the limit is 1.6 %
ir, shift   VDD 0.85 % (10.2 mV), VSS 0.75 % (9.1 mV), 68.3 mW
antenna     203 nets, worst ratio 324 on Metal3 against 200
slack       setup -3.614 ns (func, slow; 556 endpoints, 896.1 ns in all), -2.086 ns in
            shift; recovery -0.500 ns (func, slow); hold met at the slow and typical
            corners, -0.039 ns at the fast one (20 endpoints), -0.033 ns in shift (10)
electrical  117 pins over the slew limit and 39 over the capacitance limit (func, slow);
            seven ports meet logic with no buffer (``clk_test`` and six ``scan_in``)
clocks      6 of 6,382 clock pins over 150 ps at the typical corner, worst 329 ps;
            port skew 0.426 ns (at most 0.5)
record      no row in ``runs/signoff.csv`` (the run was made without ``--record``)
==========  ===========================================================================

The other checks pass: lock, design, size, structure, equiv, crossings, bench,
placement, coverage, parasitics, corners, macros, gatesim, exceptions, power, sdc,
constrained, rtl and mutants.

The worst setup path runs from ``refill.in_spoke`` through an ``sg13g2_nand3_1`` that
drives 453 fF to the write data of pair 4's channel (4.47 ns in that one cell). Repair
had seen the net short on route-7's extraction; the new routes of every net moved it.

Own checks on the netlist
-------------------------

===============  ===========================================================
Check            Result
===============  ===========================================================
scan shift       65 passed: 16 chains of 395 to 402 flops
four-state       24 passed
shift edges      8 passed; smallest gap 8.634 ns (groups 3 to 0, slow),
                 9.227 ns at the fast corner
memory BIST      38 passed; the faulty model fails bank 9 alone
clock trees      passes at the slow corner (register tree 0.011 ns before the
                 core trees' mean of 4.800 ns), fails at the fast corner
                 (0.161 ns before 2.154 ns, limit 0.150 ns)
===============  ===========================================================
