Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty,
with ideal clocks before the clock tree and placement parasitics until routing.
Hold is not judged before the tree. The route rows give the flow's own
extraction, the eco rows the sign-off run, whose TNS is its sum over missed
endpoints.
Area is standard-cell area without the banks.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 9 9 8 9 8 21

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - 8 lanes, first RTL
     - legalization, unfinished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 604,751 (synthesis)
   * - place-2
     - 8 lanes, first RTL
     - detailed placement
     - -3.421
     - -146.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-3
     - 4 lanes, pair compare before mask
     - detailed placement, setup repair
     - +0.014
     - 0.0
     - n/a
     - n/a
     - n/a
     - 560,807 (synthesis)
   * - cts-1
     - 4 lanes, chains stitched
     - clock tree, setup and hold repair
     - -0.001
     - -0.001
     - +0.028 (fast)
     - n/a
     - n/a
     - 767,207 (banks excluded)
   * - place-8
     - 4 lanes, fences, 80 um channels
     - detailed placement, setup repair
     - +0.025
     - 0.0
     - n/a
     - 8,646 at place-6
     - n/a
     - 565,630 (synthesis)
   * - cts-3
     - as place-8
     - clock tree, setup and hold repair
     - +0.046
     - 0.0
     - +0.027 (fast)
     - n/a
     - n/a
     - n/a
   * - route-3
     - as place-8
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 40,902
     - n/a
     - n/a

   * - place-9
     - as place-8, channel mouths
     - detailed placement, setup repair
     - +0.055
     - 0.0
     - n/a
     - 824 (5 iterations)
     - n/a
     - 565,630 (synthesis)
   * - cts-4
     - as place-9
     - clock tree, setup and hold repair
     - +0.050
     - 0.0
     - +0.026 (fast)
     - n/a
     - n/a
     - n/a
   * - route-4
     - as place-9
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 503
     - n/a
     - n/a
   * - route-5
     - as place-9
     - detailed route, stopped (DRT-0222)
     - -0.639
     - n/a
     - -0.298 (slow)
     - 4
     - n/a
     - n/a
   * - place-10
     - as place-9, clean checkout
     - detailed placement, setup repair
     - +0.012
     - 0.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-5
     - as place-10
     - clock tree, setup and hold repair
     - +0.036
     - 0.0
     - +0.028 (fast)
     - n/a
     - n/a
     - n/a
   * - route-6
     - as place-10
     - detailed route, GDS, views
     - -7.391
     - -2,743
     - -1.031 (slow)
     - 3
     - 0
     - n/a
   * - place-11
     - as place-10, fitted wire RC, rows cut at the banks, clean checkout
     - detailed placement, setup repair
     - -0.014
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-6
     - as place-11, buffer drivers at the gates and root selectors
     - clock tree, setup and hold repair
     - +0.024
     - 0.0
     - +0.022 (fast)
     - n/a
     - n/a
     - n/a
   * - route-7
     - as place-11
     - detailed route (resumed after repair_design)
     - -2.377
     - -38.3
     - -0.727 (slow)
     - 75
     - 1
     - n/a

   * - eco-1
     - as place-11
     - change stage on route-7, detailed route, sign-off run
     - -3.270
     - -455.4
     - -0.639 (slow, removal)
     - n/a
     - 3
     - 851,886 (banks excluded)
   * - place-12
     - as place-11, clean checkout, six threads
     - detailed placement, setup repair
     - +0.007
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-7
     - as place-12
     - clock tree, setup and hold repair
     - +0.026
     - 0.0
     - +0.032 (fast)
     - n/a
     - n/a
     - n/a
   * - route-8
     - as place-12
     - global route and repair_design, stopped (DPL-0017)
     - n/a
     - n/a
     - n/a
     - 12
     - n/a
     - n/a

   * - eco-2
     - as place-11
     - change stage on route-7, full global and detailed route, sign-off run
     - -3.614
     - -896.1
     - -0.039 (fast)
     - 30 gcells
     - 0
     - 852,508 (banks excluded)
   * - eco-3
     - as place-11
     - change stage on eco-2, incremental guides, sign-off run
     - -3.635
     - -567.9
     - -0.034 (fast)
     - n/a
     - 0
     - n/a

   * - place-13
     - as place-12, clean checkout at 6d63828, eight threads
     - detailed placement, setup repair (one channel's fence placed from its corners)
     - +0.026
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-8
     - as place-13
     - clock tree, setup and hold repair
     - +0.022
     - 0.0
     - +0.030 (fast)
     - n/a
     - n/a
     - n/a
   * - route-9
     - as place-13
     - first global route, stopped
     - n/a
     - n/a
     - n/a
     - 6,180
     - n/a
     - n/a
   * - place-14
     - as place-13, fence cells kept inside their fences, clean checkout at 1c7dac7, seven threads
     - detailed placement, setup repair
     - -0.037
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-9
     - as place-14
     - clock tree, setup and hold repair
     - +0.025
     - 0.0
     - +0.025 (fast)
     - n/a
     - n/a
     - n/a
   * - route-10
     - as place-14
     - detailed route
     - -3.774
     - -55.5
     - -0.394 (fast)
     - 17
     - 0
     - n/a
   * - eco-4
     - as place-14
     - change stage, GDS, views, sign-off run, own checks (one make signoff)
     - -6.630
     - -2,266
     - -0.127 (slow)
     - n/a
     - 1
     - 851,193 (banks excluded)

   * - place-15
     - as place-14, second clean checkout at 1c7dac7, seven threads
     - detailed placement, setup repair
     - +0.011
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-10
     - as place-15
     - clock tree, setup and hold repair
     - +0.005
     - 0.0
     - +0.025 (fast)
     - n/a
     - n/a
     - n/a
   * - route-11
     - as place-15
     - detailed route
     - -2.385
     - -78.8
     - -0.379 (fast)
     - 108
     - 8
     - n/a

   * - eco-5
     - as place-15
     - change stage, GDS, views, sign-off run, own checks (one make signoff)
     - -2.838
     - -148.6
     - -0.302 (fast)
     - n/a
     - 1
     - n/a
   * - route-12
     - as place-14
     - detailed route of route-10's database, repaired on kept routes
     - -0.189
     - -0.2
     - -0.285 (fast)
     - n/a
     - 0
     - n/a
   * - eco-6
     - as place-14
     - change stage on route-12 (kept wires)
     - -1.664
     - -34.9
     - -0.082 (fast)
     - n/a
     - 0
     - n/a
   * - eco-7
     - as place-14
     - change stage on route-12, diodes on kept guides
     - -1.243
     - -345.0
     - -0.007 (fast)
     - n/a
     - 0
     - n/a
   * - place-16
     - 4 lanes, frozen RTL, repeatable synthesis
     - detailed placement
     - +0.005
     - 0.0
     - n/a
     - n/a
     - n/a
     - 3,153,553 (design area)
   * - cts-11
     - as place-16
     - clock tree and reset trees
     - +0.025
     - 0.0
     - +0.030 (fast)
     - n/a
     - n/a
     - 3,216,442 (design area)
   * - route-13
     - as place-16
     - detailed route
     - -0.273
     - -0.3
     - -0.244 (fast)
     - 103
     - 3
     - n/a
   * - eco-8
     - as place-16
     - change stage, GDS, views, sign-off run, own checks (one make signoff)
     - -0.099
     - -0.2
     - passes
     - n/a
     - 0
     - n/a
   * - eco-9
     - as place-16
     - trial: change stage in two passes on route-13, antenna rounds after both (flow extraction)
     - -0.291
     - -1.5
     - -0.064 (fast)
     - n/a
     - 2
     - n/a
   * - eco-10
     - as place-16
     - trial: two passes on route-13, repair after the first pass's antenna rounds (flow extraction)
     - -0.293
     - -1.5
     - -0.060 (fast)
     - n/a
     - 2
     - n/a
   * - place-17
     - 4 lanes, ``core_ready`` from a sampling register (27e963c)
     - detailed placement
     - +0.028
     - 0.0
     - n/a
     - n/a
     - n/a
     - 3,154,977 (design area)
   * - cts-12
     - as place-17
     - clock tree and reset trees with repeaters
     - +0.046
     - 0.0
     - +0.026 (fast)
     - n/a
     - n/a
     - n/a
   * - route-14
     - as place-17
     - repair on kept routes done; detailed route stopped at its 22nd iteration (231 violations, shorts with bank straps)
     - -1.611
     - n/a
     - -0.406 (fast)
     - 97
     - 231
     - n/a
   * - place-18
     - as place-17, mouth fences (355363d)
     - detailed placement
     - +0.028
     - 0.0
     - n/a
     - n/a
     - n/a
     - 3,154,983 (design area)
   * - cts-13
     - as place-18
     - clock tree and reset trees
     - +0.018
     - 0.0
     - +0.023 (fast)
     - n/a
     - n/a
     - 3,221,045 (design area)
   * - route-15
     - as place-18
     - stopped in the first setup repair on global-route parasitics (RSZ-3009 at the register reset mux, whose only load was a dont_touch tree drive buffer)
     - -1.479
     - n/a
     - n/a
     - 24
     - n/a
     - n/a
   * - route-16
     - as place-18, drive buffers freed (e628f71)
     - stopped after hold repair at global route (reroute over five times the overflow limits, FLW-0070)
     - -4.408
     - n/a
     - -2.087 (before hold repair)
     - 471
     - n/a
     - n/a
   * - route-17
     - as place-18, hold repair at global route bounded to 0.5% (538b228)
     - as route-16 up to hold repair, which stopped at its bound with an error (RSZ-0060, 248 buffers)
     - -4.408
     - n/a
     - -1.537 (after hold repair)
     - 69
     - n/a
     - n/a
   * - route-18
     - as route-17, going on past the bound (8ad958b)
     - stopped in the third incremental repair round on an edge usage underflow of the global router (GRT-0228)
     - -2.086
     - n/a
     - -2.460 (fast)
     - 118
     - n/a
     - n/a
   * - route-19
     - as route-18, a repair round stopped by the global router ending the rounds (017efa5)
     - stopped by hand in its first setup repair, for route-20 (clock nets routed first, 523826b)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-20
     - as place-18, clock nets routed first (523826b)
     - detailed route (resumed after repair_design, which had dropped the routes of 1,500 clock nets)
     - -1.375
     - -16.3
     - -1.140 (fast)
     - 129
     - 2 (Metal5 shorts)
     - n/a
   * - eco-11
     - as place-18
     - change stage on route-20, GDS, views, sign-off run, own checks (one make signoff)
     - -0.933
     - -54.4
     - passes
     - n/a
     - 0
     - 930,217
   * - route-21
     - as place-18, clock nets held dont_touch (3705ee3)
     - stopped by hand after the first reroute, which had lost 1,500 clock routes (FLW-0198)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-22
     - as place-18, clock nets special around each repair (1c5f864)
     - detailed route (resumed after repair_design), every clock route kept
     - -0.414
     - -6.5
     - -0.105 (fast), -0.159 (slow)
     - 21
     - 0
     - n/a
   * - eco-12
     - as place-18
     - change stage on route-22 (3e2c3cf), GDS, views, sign-off run, own checks
     - -0.469
     - -2.8
     - passes
     - n/a
     - 0
     - 879,955
   * - eco-13
     - as place-18
     - change stage on route-22 with detour guides and pad upsizing (d92eae5; the first try, b5cfeb5, stopped on DPL-0033, the second when its session ended), GDS, views, sign-off run, own checks
     - +0.123
     - 0.0
     - -0.086 (fast)
     - n/a
     - 0
     - 870,772

   * - release-1
     - as place-18
     - make signoff from a clean checkout of 657a011: synthesis to the tree byte-identical to route-22's; the route stage, in one session, lost 589 clock routes by its second repair round and stopped in the third on RSZ-0074
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-2
     - as place-18
     - Release 1.0: make signoff and make release from a clean checkout of 3dc7349 at 14 threads; the route stage in two sessions kept every clock route, and the routed and changed databases are route-22's and eco-13's byte for byte
     - +0.123
     - 0.0
     - -0.086 (fast)
     - 21
     - 0
     - 870,772
   * - eco-16
     - as place-18
     - the change stage's second pass of af65685 in a session of its own, on release-2's first-pass database, with antenna cells and pin limits; views, sign-off run, own checks
     - +0.145
     - 0.0
     - +0.121 (fast)
     - n/a
     - 0
     - 870,785
   * - eco-17
     - as place-18
     - as eco-16 with the clock-leaf buffer of 3d53eb4 and the reset clear-arc check of d35c0f9; func sign-off made again at c63a1e4 with the pending list empty: SIGNOFF PASS
     - +0.142
     - 0.0
     - +0.121 (fast)
     - n/a
     - 0
     - 870,803
   * - release-3
     - as place-18
     - make signoff and make release at 14 threads from a clean clone of af65685, fast-forwarded to c63a1e4 in the change stage's first session: every database release-2's or eco-17's byte for byte; SIGNOFF PASS in func and under the release bars
     - +0.142
     - 0.0
     - +0.121 (fast)
     - 21
     - 0
     - 870,803
   * - release-4
     - as place-18
     - Release 1.1: make signoff and make release at 14 threads from a clean clone of 6f1ef76 with nothing moved: every database release-3's byte for byte; SIGNOFF PASS in func and under the release bars, every own check and hand-off check passing
     - +0.142
     - 0.0
     - +0.121 (fast)
     - 21
     - 0
     - 870,803
   * - ir-1
     - as place-18
     - make final at 14 threads from a clean clone of ed27ac9, up to the route stage (release-4's databases byte for byte); power and IR of both cases over the new windows on the route stage's database: func 99.31 mW, VDD 1.154%; shift (scan_load) 34.52 mW, VDD 0.446%; the change stage had not ended
     - n/a
     - n/a
     - n/a
     - 21
     - 0
     - 870,803
   * - release-5
     - as place-18
     - make signoff at 14 threads from a clean clone of b61a89f, the stages up to routing taken over from ir-1 by their content stamps: every database release-4's byte for byte; func SIGNOFF PASS; power and IR on the final database: func 100.16 mW, VDD 1.154% (1.443% at 1.25 x); shift (scan_load) 34.88 mW, VDD 0.444% (0.556%); make release SIGNOFF PASS under the release bars: Release 1.2
     - +0.142
     - 0.0
     - +0.121 (fast)
     - 21
     - 0
     - 870,803

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis-1
   place-1
   cts-1
   route-1
   route-5
   route-6-checks
   route-7
   eco-1
   route-8
   eco-2
   eco-3
   route-9
   route-10
   route-12
   eco-6
   setup-gap
   repeatability
   reset-tree
   route-13
   route-14
   route-16
   route-20
   route-22
   handoff-models
   release-1
   release-2
   reset-clear
   eco-16
   eco-17
   release-3
   release-4
   scan-load
   ir-1
   release-5
   bench-1
