One make signoff from a clean checkout (place-14, cts-9, route-10, eco-4)
=========================================================================

``make signoff NUM_THREADS=7`` in a clean checkout of commit 1c7dac7, started at 09:26
and ended after the own checks at about 12:50 (GDS at 11:50). It built every stage from
synthesis to the change stage, GDS and the hand-off views, ran ``signoff run`` in func
with ``--record`` and in the shift IR case, and ran the own checks on the final
netlist. No stage was resumed or run by hand. A second clean checkout of the same
commit (place-15 onwards) ran beside it at seven threads; see the end.

Stages
------

=================================  ================================================
Stage                              Result
=================================  ================================================
synthesis                          35,539 cells with the banks (35,523 counted by
                                   the sign-off run); 1 minute
placement (place-14)               setup -0.037 ns slow, ideal clocks; first
                                   legalization moved cells at most 65.1 um, wire
                                   length +3%
clock tree (cts-9)                 setup +0.025 ns slow, hold +0.025 ns fast
                                   (placement parasitics); core and register trees
                                   padded to 3.368 ns, bank lead 1.076 ns slow
first global route (route-10)      6 single overflows at bank pin edges, 1 unit
                                   elsewhere; setup -5.653 ns, hold -1.137 ns fast
                                   before repair
repair_design and new route        829 buffers in 639 nets, 116 cells resized;
                                   13 and 2 units of overflow
setup and hold repair              setup -0.527 ns after repair, hold repair
                                   stopped at its 2% bound (-0.279 ns at a scan
                                   data pin)
new global route after repair      16 and 1 units of overflow; setup -3.848 ns
                                   (TNS -495.5 ns), hold -0.504 ns slow, -0.511 ns
                                   fast
detailed route                     0 violations after 31 minutes; 323 nets over
                                   the antenna rules
flow extraction (nominal RC)       setup -3.774 ns (TNS -55.5 ns), hold -0.278 ns
                                   slow, -0.394 ns fast
change stage (eco-4), before       setup -4.833 ns (TNS -228.5 ns) on the
                                   extraction scaled 1.12
change stage                       14 clock-leaf drivers upsized, 5 gate enables
                                   buffered, 101 pad buffers to a core target of
                                   4.680 ns, reset synchronizers padded by 7
                                   buffers; ``repair_design`` 67 buffers, 13
                                   resized; setup repair to -3.240 ns; 338 hold
                                   buffers; 368 antenna diodes; 1,562 nets changed
detailed route of every net        1 violation (a Metal5 short); 83 nets over the
                                   antenna rules
flow extraction after              setup -6.810 ns (TNS -2,725 ns), hold -0.217 ns
                                   slow, -0.122 ns fast
=================================  ================================================

The route stage's repair held setup at -0.527 ns, and the global route from scratch
after it took setup to -3.848 ns: the new routes take congested nets round new
detours. The change stage then routes every net again (the DRT-1010 workaround of
eco-1) after an incremental global route that starts with a fresh route of the whole
design, and setup fell from -3.774 ns to -6.810 ns. The worst path in the sign-off run
runs through ``wire12314`` (an ``sg13g2_buf_8`` driving 1,467 fF) and ``wire13497`` (an
``sg13g2_buf_1`` with 4.75 ns of delay).

Sign-off run
------------

The func run ends SIGNOFF FAIL: 23 checks pass; routing and lvs fail on the one short
that the change stage's detailed route left, which the pending list did not yet name;
record fails only because its pending row had nothing left to excuse (the run wrote
``runs/signoff.csv``); antenna, slack, clocks and electrical fail under their pending
rows. With the pending list of the commit after it, which names the short and drops the
record row, ``signoff run --only routing,lvs,record`` on the same database read routing
and lvs open under their rows and record passing.

==========  ===========================================================================
Check       eco-4
==========  ===========================================================================
drc         passes (3 of 3 items, 2,218 s)
lvs         one short: VSS with ``channel_entry_2_4858870`` (the router's short)
routing     one short on Metal5, VSS with ``channel_entry_2_4858870`` at (667.5,
            1260.6) um
grid        passes
ir, func    VDD 1.094 % (13.1 mV), VSS 0.951 % (11.4 mV), 86.7 mW; the limit is 1.6 %
ir, shift   VDD 0.918 % (11.0 mV), VSS 0.891 % (10.7 mV), 68.3 mW
antenna     83 nets, worst ratio 373 on Metal3 (``_07828_``)
slack       setup -6.630 ns (func, slow; 553 endpoints, 2,266 ns in all), -1.592 ns at
            the typical corner, -6.263 ns in shift; recovery -1.177 ns (func, slow,
            699 endpoints, from ``core_reset.stages.stage1``); hold -0.127 ns slow,
            -0.082 ns typical, -0.069 ns fast (one or two endpoints); output hold
            -0.050 ns fast at ``s_axil_rdata[14]``; the test modes' recovery from
            ``rst_reg_n`` passes
electrical  47 pins over the slew limit and 24 over the capacitance limit (func, slow),
            worst 7.244 ns at ``_34174_/A1`` and 1,025 fF at
            ``ring.pair[2].channel.cell_2014/Y``; 9 ports (``clk_test`` and eight
            ``scan_in``) meet logic with no buffer
clocks      5 of 6,382 clock pins over 150 ps at the typical corner, worst 347 ps at
            ``registers.s_axil_bvalid``; port skew passes (0.273 ns, clk_core)
record      ``runs/signoff.csv`` written
others      lock, design, size, structure, equiv, crossings, bench, coverage (99.78%
            of lines, 99.77% of branches), mutants, macros, placement, parasitics,
            corners, power, exceptions, sdc, gatesim, constrained, ir, rtl, goals pass
==========  ===========================================================================

Own checks on the final netlist
-------------------------------

===============  ===========================================================
Check            Result
===============  ===========================================================
scan shift       65 passed: 16 chains flushed, loaded, captured and unloaded
four-state       24 passed
shift edges      8 passed; smallest gap 8.451 ns (groups 3 to 0, slow),
                 9.396 ns at the fast corner
memory BIST      38 passed; the faulty model fails bank 9 alone
clock trees      1 passed, 1 failed: the register tree 0.435 ns late against the
                 core trees' mean at the slow corner (limit 0.150 ns), 0.031 ns
                 at the fast corner; utilization 58.1%
===============  ===========================================================

Repair on kept routes (trial after eco-4)
-----------------------------------------

Two trials on route-10's databases, in scratch folders, looked for a repair at global
route that survives the routes after it.

- On ``7_groute.odb``, a global route from scratch read setup -3.999 ns (TNS
  -312.8 ns). With that route kept (``global_route -start_incremental``),
  ``repair_design`` took it to -2.301 ns and ``repair_timing`` to -0.631 ns (TNS
  -1.0 ns); after legalization and the incremental route of the changed nets, -2.982 ns
  (TNS -50.7 ns).
- On that result, a route from scratch read -3.432 ns (TNS -329.9 ns). Three rounds of
  repair with margins (20% on slew and capacitance, 0.1 ns on setup), legalization
  and incremental route read -2.093, -0.787 and -0.529 ns (TNS -11.3 ns).

The route stage of the next commit runs three such rounds after its last route from
scratch. Run once on route-10's database after ``repair_design`` (``ROUTE_RESUME=design``,
stopped before detailed routing with ``ROUTE_STOP=groute``, four threads), the rounds
read -3.235, -2.069 and -2.639 ns, and the stage's last global route read setup
-2.639 ns (TNS -21.0 ns), hold -0.089 ns slow and -0.309 ns fast (TNS -8.5 ns), against
-3.848 ns (TNS -495.5 ns) and -0.511 ns fast (TNS -257.7 ns) in route-10. That stage has
not been run to a routed database.

Second clean checkout (place-15, cts-10, route-11, eco-5)
---------------------------------------------------------

The same commit at seven threads in another clean checkout, started at the same time.
Its synthesis gave 35,479 cells, so its placement differs from place-14.

=================================  ================================================
Stage                              Result
=================================  ================================================
placement (place-15)               setup +0.011 ns slow, ideal clocks
clock tree (cts-10)                setup +0.005 ns slow, hold +0.025 ns fast
first global route (route-11)      38 single overflows at bank pin edges, 30 units
                                   elsewhere
setup repair at global route       -3.055 ns at its end (route-10: -0.527 ns)
last global route                  53 and 55 units, over the limit of 40 elsewhere:
                                   the stage warned (FLW-0075) and went on; setup
                                   -3.197 ns, hold -0.300 ns fast
detailed route                     8 violations; 321 nets over the antenna rules
flow extraction (nominal RC)       setup -2.385 ns (TNS -78.8 ns), hold -0.249 ns
                                   slow, -0.379 ns fast
change stage (eco-5), before       setup -3.294 ns (TNS -236.8 ns), scaled 1.12
=================================  ================================================

Its change stage (eco-5) ended with one router violation and 71 nets over the antenna
rules; the flow's extraction after it read setup -5.454 ns (TNS -10,150 ns, most of it
recovery) and hold -0.363 ns fast. Its ``signoff run`` (with the pending list of commit
1c7dac7) gave:

==========  ===========================================================================
Check       eco-5
==========  ===========================================================================
routing     one short on Metal5, VSS with ``channel_entry_3_2478631`` at (2173.0,
            1260.6) um, at the same height over the banks of pairs 2 and 3 as eco-4's
lvs         the same short
antenna     71 nets
slack       setup -2.838 ns (func, slow; 283 endpoints), -0.364 ns in shift; recovery
            -5.380 ns in func (4,299 endpoints, from ``core_reset.stages.stage1``),
            -2.152 ns in shift and -3.457 ns in capture from ``rst_core_n``; hold
            -0.302 ns fast (16 endpoints, from ``s_axil_awaddr[8]``), -0.104 ns in shift
electrical  101 pins over the slew limit and 28 over the capacitance limit (func, slow)
clocks      8 clock pins over 150 ps (worst 391 ps); port skew 0.549 ns against
            0.522 ns at 10 of 96 ``clk_reg`` port registers
drc         passes (3 of 3 items)
ir          func VDD 0.996 %, VSS 0.811 % (86.8 mW); shift VDD 0.845 %, VSS 0.735 %
record      the run wrote its own ``runs/signoff.csv`` in that checkout, which is not
            committed; the committed file is eco-4's
==========  ===========================================================================

Its own checks: scan shift (65), four-state (24), shift edges (8; smallest gap 8.648 ns,
groups 3 to 0 at the slow corner) and BIST (38) pass; the tree match fails at the slow
corner (register tree 0.161 ns late, limit 0.150 ns) and passes at the fast one
(0.042 ns early). The make ended at 13:36.

Eco-5's setup (-2.838 ns) is the best of any sign-off run so far, and its recovery the
worst: the two checkouts of one commit differ by 3.8 ns of setup after the same stages,
from synthesis on.
