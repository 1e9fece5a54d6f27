Change stage on eco-2 (eco-3)
=============================

``flow/eco.tcl`` of commit 135a511, run once through at eight threads on eco-2's routed
database (in place of ``7_route.odb``): a second round of the change stage, with the
route stage's layer derating and the incremental global route, so that unchanged nets
keep eco-2's guides.

=====================================================  =========================================
Step                                                   Result
=====================================================  =========================================
flow extraction before                                 setup -3.821 ns (TNS -1,092), hold +0.096 ns
                                                       slow; hold -0.045 ns fast
clock-leaf drivers over 170 ps slew (slow) upsized     1
gate enables over 1 ns buffered                        2
tree balance                                           target 5.299 ns (the latest core subtree;
                                                       latest bank subtree 3.269 ns); 32 pads
synchronizers                                          already at the target, no delay cell
``repair_design``                                      29 slew, 31 capacitance, 9 long-wire
                                                       misses; 20 buffers, 12 cells resized
setup repair, test case analysis lifted                848 endpoints, WNS -3.667 ns; after it
                                                       192 endpoints, WNS -2.407 ns, 343 cells
                                                       resized, no buffer
hold repair                                            60 endpoints, 47 buffers, WNS +0.050 ns
antenna diodes                                         248 at the 248 pins of 226 nets
legalization and pad chains                            926 nets with a new, resized or moved
                                                       cell; 212 pads moved, longest link 44.9 um
detailed route of every net, incremental guides        0 violations; 44 nets over the antenna
                                                       rules
flow extraction after                                  setup -3.741 ns (TNS -618.4), hold
                                                       +0.140 ns slow; hold -0.086 ns fast
=====================================================  =========================================

The worst setup path starts at ``control.next_word[2]``, whose output net carries
1.23 pF after the new routes (slew 7.47 ns): its loads changed in the stage, and the
incremental router took it the long way round.

Sign-off run
------------

Made as for eco-2, by hand from the stage's database, with the pending list of this
commit. The verdict is SIGNOFF OPEN: 25 checks pass and every failing one (antenna,
slack, clocks, electrical, record) stands in the pending list.

==========  ===========================================================================
Check       eco-3
==========  ===========================================================================
drc         passes (862 KLayout rules)
lvs         passes
routing     passes: 0 violations
grid        passes
ir, func    VDD 0.97 % (11.6 mV), VSS 0.81 % (9.7 mV), 87.1 mW; the limit is 1.6 %
ir, shift   VDD 0.85 % (10.2 mV), VSS 0.76 % (9.1 mV), 68.6 mW
antenna     44 nets, worst ratio 542 on Metal3 (``control.next_own[10]``)
slack       setup -3.635 ns (func, slow; 278 endpoints, 567.9 ns in all), -1.058 ns in
            shift (9 endpoints); recovery -0.072 ns (func, slow), and from ``rst_reg_n``
            -1.919 ns in shift and -3.374 ns in capture; hold met at the slow and typical
            corners, -0.034 ns at the fast one (9 endpoints)
electrical  125 pins over the slew limit and 35 over the capacitance limit (func, slow),
            worst 9.664 ns at ``wire7173/A`` and 1,229 fF at ``control.next_word[2]``
clocks      5 of 6,382 clock pins over 150 ps at the typical corner, worst 320 ps; port
            skew 0.540 ns against 0.5 ns at one of 303 port registers
record      no row in ``runs/signoff.csv``
==========  ===========================================================================

Against eco-2, antenna faults fall from 203 to 44, setup endpoints from 556 to 278,
func recovery from -0.500 to -0.072 ns and shift setup from -2.086 to -1.058 ns; the
test modes' recovery from ``rst_reg_n`` and the port skew fail where eco-2 passed them.

Own checks on the netlist
-------------------------

===============  ===========================================================
Check            Result
===============  ===========================================================
scan shift       65 passed: 16 chains of 395 to 402 flops
four-state       24 passed
shift edges      8 passed; smallest gap 8.588 ns (groups 3 to 0, slow),
                 9.279 ns at the fast corner
memory BIST      38 passed; the faulty model fails bank 9 alone
clock trees      passes at the slow corner (register tree 0.061 ns before the
                 core trees' mean of 5.074 ns), fails at the fast corner
                 (0.191 ns before 2.264 ns, limit 0.150 ns)
===============  ===========================================================
