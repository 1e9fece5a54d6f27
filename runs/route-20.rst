route-20: clock nets routed first, and the routes that repair dropped
=====================================================================

This record gives route-20, the first route stage in which the clock nets are routed
globally and in detail ahead of the signals (``flow/clock_routes.tcl``, 523826b), on
cts-13 (the mouth fences of 355363d), and what was measured on its databases. It ran
in one clean checkout at 14 threads.

The stage ran in two parts. The first ran from the tree database to the database after
repair_design (``7_groute_design.odb``) and was stopped with the session that started
it, in hold repair. The second started again from that database (``ROUTE_RESUME=design``,
same commit, same thread count), which routes it globally from scratch before the
repair; the clock routing step is not in that part.

First part: clock routes and first global route
-----------------------------------------------

.. code-block:: text

   Step                               Result
   =================================  ================================================
   clock routes (FLW-0195)            1,610 of 1,610 clock nets routed alone, 0 router
                                      violations, 8,007 cells held FIRM
   first global route                 10 single overflows at bank pin edges, 3 units
                                      elsewhere (route-16: 14 and 10)
   timing at that route               setup -8.171 ns slow (TNS -2,281.2 ns), hold
                                      +0.043 ns slow, -0.084 ns fast (TNS -0.19 ns);
                                      the clock nets without wire parasitics
   repair_design                      797 buffers in 614 nets, 125 resized
   =================================  ================================================

Second part: repair at global route
-----------------------------------

.. code-block:: text

   Step                               Result
   =================================  ================================================
   global route from scratch          13 and 3 overflow units
   setup repair                       1,036 endpoints; 350 buffers, 614 resized, 50
                                      removed; -2.433 ns at peaks.beat_peak_q[3]
                                      (TNS -345.3 ns)
   hold repair                        1,174 endpoints; 249 buffers, to its bound of
                                      0.5% (RSZ-0060, FLW-0193); -0.909 ns
   reroute                            41 and 65 overflow units
   round 1                            setup -3.692 ns slow, hold -1.730 ns fast
   round 2                            repair to -0.918 ns on its own routes, -3.338 ns
                                      after the incremental route (47 and 78 units,
                                      FLW-0075)
   round 3                            stopped in the global router (GRT-0228, usage
                                      65535 against 3400), routed from scratch
                                      (FLW-0194): setup -2.600 ns slow (TNS -180.0 ns),
                                      hold -1.563 ns slow and -1.459 ns fast (TNS
                                      -461.7 ns); 58 and 71 units
   =================================  ================================================

Each round's repair is lost again in the route that follows it: round 2 repaired to
-0.918 ns on its own routes and read -3.338 ns after the incremental global route.

Detailed route and extraction
-----------------------------

.. code-block:: text

   Step                               Result
   =================================  ================================================
   detailed route                     44,165 violations after the first pass, 117 to
                                      340 from the 16th to the 30th, 21 to 35 from the
                                      32nd to the 36th, 2 after the 54th; 61 passes,
                                      ended with 2 (FLW-0072)
   router violations left             2 Metal5 shorts between signal nets at
                                      (798.6, 1254.4) and (811.7, 1257.0) um, one of
                                      them with the register spine's clock leaf net
                                      clknet_4_1_0_clock_spine_reg10892
   antenna check                      255 nets over the rules (FLW-0074), left to the
                                      change stage
   extraction (flow's rules)          setup -1.375 ns slow (TNS -16.3 ns); hold
                                      -0.740 ns slow, -1.140 ns fast (TNS -233.3 ns)
   =================================  ================================================

On the extraction setup read 1.2 ns better than at the last global route (-2.600 ns),
and hold about as bad (-1.459 ns fast at global route).

Change stage on route-20 (eco-11)
---------------------------------

``make final`` ran the change stage (``flow/eco.tcl``) on route-20's routed database,
then the GDS, the views (with d240cde's views session) and the layout picture, at 14
threads.

.. code-block:: text

   Step                               Result
   =================================  ================================================
   tree balance                       core trees padded to 7.1 ns (latest core subtree
                                      7.129 ns, latest bank subtree 5.099 ns), 370
                                      buffers; register tree against the core trees
                                      +0.044 ns slow, -0.030 ns fast
   pass 1                             1,690 nets routed again (196 with detours over
                                      their pin boxes, FLW-0169), 0 router violations;
                                      five rounds of antenna diodes: 259, 11, 5, 3, 1
                                      nets
   pass 2                             890 hold buffers (+0.8% of area), 8,751 nets
                                      routed again, 0 router violations; antenna
                                      rounds 14, 1, 1; register tree -0.026 ns slow,
                                      -0.070 ns fast
   end                                1 net over the antenna rules (FLW-0123)
   timing, same extraction            setup -2.108 ns (TNS -34.2 ns) before, -1.126 ns
                                      (TNS -100.6 ns) after, slow (FLW-0164: TNS
                                      worse); hold -1.005 ns fast before, -0.016 ns
                                      (TNS -0.113 ns) after; +0.295 ns slow
   =================================  ================================================

Sign-off of eco-11
------------------

``make signoff NUM_THREADS=14`` on the same build (the sign-off command in func with
``--record``, the shift IR case, the own checks and the hand-off reports and checks):

.. code-block:: text

   Check                       Result
   ==========================  =====================================================
   signoff run, func           SIGNOFF FAIL: 24 passed; open: antenna, slack, clocks,
                               electrical; drc failed only because nothing failed
                               under its pending row any more (0 violations)
   setup, slow                 -0.933 ns func (165 of 15,171 endpoints, TNS -54.4 ns,
                               score_tready to scores.slice[1].out_data[0]); -0.933 ns
                               capture (150 endpoints); -0.023 ns shift (1 endpoint)
   hold                        passes in every mode at each corner (+0.025 ns func
                               fast)
   antenna                     1 net (net15607, ratio 396.8 on Metal2)
   electrical                  21 slew pins at slow (worst 3.987 ns at _46161_/A),
                               up to 6 capacitance pins in func, 17 in shift
                               (scan_input14/X 579.2 fF)
   clocks                      1 pin over 150 ps at typical (451.3 ps at
                               registers.s_axil_rdata[0]/CLK), port skew 0.498 ns
   routing, DRC, LVS           pass
   power and IR, func          89.98 mW; VDD 1.058%, VSS 0.951%
   power and IR, shift         68.82 mW; VDD 0.897%, VSS 0.872%
   mutants                     20 of 20 control, 29 of 30 in all (one survived in
                               the window check of spoke_ctrl.sv)
   scan shift, four-state,     pass (65, 24, 8 and 38 checks); shift edges at least
   shift edges, BIST           8.251 ns apart at slow
   clock trees                 pass: register tree -0.057 ns slow, -0.075 ns fast
                               against the core trees (limit 0.150 ns); the bank
                               trunk's slew 2.613 ns at slow at its pair 2 mouth
                               buffer
   reset clear arcs            fail: core reset to s_axil_rdata -2.077 ns, to 393
                               other registers -2.604 ns; register reset to
                               s_axil_rdata -2.477 ns
   hand-off IR reports         written; at 1.25 times the power func VDD 1.322%, VSS
                               1.189%, shift 1.121% and 1.091%
   hand-off checks             abstract, chain listing and timing models (696 port
                               checks a corner, closest 1.0 to 1.3 ps) pass
   ==========================  =====================================================

The clear-arc path to ``s_axil_rdata`` runs from the core reset tree through the clear
arc of ``control.last_azimuth[0]`` and six hold delay cells (``sg13g2_dlygate4sd3_1``)
that the change stage's second pass put on that register read path, a path from
``clk_core`` to ``clk_reg``.

Hold at that global route
-------------------------

The worst hold paths end at the input pins of pair 2's upper bank (``A_WEN``, ``A_ADDR``,
``A_DIN``), -1.341 to -1.459 ns at the fast corner. The bank's clock arrives 1.47 ns
after the launching flops' (3.170 against 1.697 ns), and 1.39 ns of it is one wire: the
bank trunk ``clock_trunk_bank_010889`` reads 1.062 pF and a slew of 2.634 ns at the
mouth buffer of pair 2 (``report_checks -format full_clock_expanded`` in an own session
on ``7_groute.odb``). A net with a detailed route gets no wire parasitics from the
global-route estimate, so that trunk had lost its clock route. In ``7_groute_design.odb``
and in ``7_groute.odb``, 1,608 of the 1,610 clock nets of the timer had no wires.

Which step dropped them
-----------------------

An own session repeated the stage's first steps on cts-13 (route-20's checkout, one
thread) and counted the clock nets that still had wires after each:

.. code-block:: text

   Step                                        clock nets with wires
   ==========================================  =====================
   clock routes                                1,610
   global route of the signals                 1,610
   estimate_parasitics -global_routing         1,610
   repair_design -max_wire_length 1000         110
   estimate_parasitics -placement              110
   channel loops (heal_channel_loops)          110
   legalize                                    110
   ==========================================  =====================

Two further sessions started from the database saved after the clock routes, routed
the signals globally and ran the same repair_design with the clock nets first held
dont_touch, or first made special: both kept 1,610 clock nets with wires, and both
repairs were the same (819 buffers in 592 nets, 124 resized). With the routes kept, the
hold check at pair 2's upper bank ``A_WEN`` read +0.21 ns at the fast corner on that
global route, the clock wires left out, against -1.459 ns in route-20.

Since 3705ee3 the route stage holds the clock nets dont_touch from their routing to the
signals' detailed route, keeps their names on the block so that a resumed stage
releases them too (FLW-0199), and warns after each global route and before the
detailed route if any clock net has lost its route (FLW-0198). Why repair_design drops
the routes was not traced into the tool. route-21 ran that commit (below).

route-21 and the stage's own order
----------------------------------

route-21 (3705ee3, 8 threads) routed the clock nets with the hold (FLW-0195: 1,610
nets held dont_touch), and warned at its first reroute:

.. code-block:: text

   [WARNING FLW-0198] 1500 clock nets lost their detailed routes by the reroute after repair

Its repair_design had inserted the same 797 buffers in 614 nets as route-20's, not the
819 in 592 nets of the trial with the hold, and it was stopped there. Own sessions on
cts-13 at one or two threads, counting the clock nets with wires:

.. code-block:: text

   Session                                               after its steps
   ====================================================  ==========================
   from the database saved after the clock routes: hold  1,610 after each of global
   by odb flag, or by set_dont_touch; global route,      route, repair_design
   repair_design, placement estimate, channel loops,     (819 buffers), placement
   legalization                                          estimate, channel loops,
                                                         legalization
   from that database: hold or special, two global       1,610 after each route
   routes
   in the stage's order from cts-13 (placement           110 after repair_design
   estimate, channel loops, legalization, clock routes   (797 buffers)
   with the hold, global route, repair_design)
   the same, the hold set again by set_dont_touch        110 after repair_design
   the same, the clock nets made special for the repair  1,610 after repair_design
                                                         (844 buffers in 631 nets)
   ====================================================  ==========================

So the hold kept the routes in a session loaded from the saved database, and not in the
stage's order, which runs the placement estimate, the channel loops and legalization
before the clock routes; which of them makes the difference, and why, was not traced.
Since 1c5f864 the stage makes the held clock nets special around each repair and
ordinary again for the global routes; special nets are not repaired, so the repair
differs (844 against 819 buffers). route-22 runs that commit.

route-22: the first reroute with the clock nets special in repair
-----------------------------------------------------------------

route-22 (1c5f864, 14 threads) was running when this record was written. Up to its
setup repair at global route:

.. code-block:: text

   Step                               Result
   =================================  ================================================
   clock routes (FLW-0195)            1,610 of 1,610, 0 router violations, 8,007 cells
                                      FIRM, 1,610 nets held
   first global route                 10 and 3 overflow units
   repair_design                      844 buffers in 631 nets (as the own session with
                                      the nets special)
   reroute after repair               39 and 23 overflow units (route-20's resumed
                                      part: 41 and 65); no FLW-0198, so every clock
                                      net kept its detailed route
   =================================  ================================================

The rest of the run is recorded in route-22.
