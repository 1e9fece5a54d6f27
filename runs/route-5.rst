Channel mouths and the first routed database
============================================

route-5 takes the cts-4 database (place-9, cts-4) through routing with the
mouth pass of ``flow/mouths.tcl`` and the routing-stage layer settings of
``flow/route.tcl``.

Where route-4 overflowed
------------------------

Sorting route-4's congestion report by position put nearly all of its 503
overflow within 50 um of a column edge, at the channel mouths: x 2,100 to
2,150 um on the east column and 850 to 900 um on the west, most of it at
the mouths of channels 2, 3 and 7. The vertical overflow over the banks came
from wires that found the mouth full and went round through the bank rows.

The nets that cross each mouth were then counted from the pins' positions.
The ports of one bank pair need 194 signals through its mouth (112 inputs,
82 outputs); cts-4 had 212 to 277 a channel. Two faults of the mouth pass
made up most of the excess:

- 58 entry buffers were driven from inside their own channel, so their nets
  left the channel and came back;
- 91 entry buffers carried a signal that already had an entry into the same
  channel: repair after one mouth pass had split a net, and the next pass
  gave each part its own entry.

With both removed the crossings fell to 202 to 229 a channel. Against them a
mouth offers about 11.7 gcell rows of Metal3 and Metal5 tracks, some 230 at
the placement derating (Metal3 0.5, Metal5 0.15).

Global-route trials
-------------------

Each trial is a 20-iteration global route of the cts-4 database.

.. list-table::
   :header-rows: 1

   * - trial
     - Metal3, Metal5 adjustment
     - mouth pass
     - overflow
   * - route-4
     - 0.5, 0.15
     - as cts-4
     - 503
   * - a
     - 0.35, 0.05
     - as cts-4
     - 22
   * - b
     - 0.3, 0.0
     - as cts-4
     - 13
   * - c
     - 0.35, 0.05
     - loops and duplicates removed
     - 6
   * - d
     - 0.3, 0.0
     - loops and duplicates removed
     - 3

The flow takes trial d: ``route.tcl`` lowers the Metal3 and Metal5
adjustments at routing only (placement keeps its derating, which the placer
reads as demand), and runs ``heal_channel_loops`` before the first global
route and after each repair.

The overflow that remains is one wire at a time on a vertical edge of zero
capacity one gcell inside a bank, beside its pin edge, on entry and
pair-to-merge nets of channels 2 and 3. The pin lies on the channel edge of
the bank, and the router's access point falls on a track just inside the
bank's gcell. ``pin_edge_overflow`` accepts up to 20 of these and fails on
any other overflow; on route-4's report it failed (302 overflowing gcells
away from a pin edge), and it passed trials b and d.

Faults met on the way
---------------------

- Removing a mouth buffer while the resizer took parasitics from the global
  routes stopped the run with GRT-0703, in incremental routing and out of
  it. The mouth pass now runs on placement parasitics, and each repair is
  followed by a fresh global route.
- After hold repair, the resizer's first insertion after a merge by direct
  database edits stopped the run with EST-0104. Duplicate entries are now
  merged only in the first pass, ahead of any repair.
- Since the pin-edge overflows never clear, every global route runs all its
  congestion iterations. Inside antenna repair that made the first reroute
  run for over 20 minutes; with two iterations the reroute after the first
  884 diodes had still not ended after 23 minutes. Antenna repair now runs
  after detailed routing only.
- The last global route after repair read setup -0.639 ns and hold
  -0.298 ns at the slow corner, -0.148 ns hold at the fast one, against
  +0.004 ns and +0.030 ns straight after repair. The worst path has 1.1 ns of
  skew between two group clocks behind their gates, whose long nets to the
  mouth buffers read far slower on global-route parasitics than on placement
  parasitics (4.09 ns launch on placement parasitics, 5.31 ns on the global
  routes). The flow now reports such a global route (FLW-0073) and goes on,
  so that the first pass reaches sign-off.
- ``detailed_route`` refuses ``-bottom_routing_layer`` in this OpenROAD
  (DRT-0509); the layers are now set by ``set_routing_layers``.
- The detailed router then stopped on three BIST background pins without a
  guide (DRT-0222). The duplicate merge had merged an entry buffer into an
  entry that it fed, so the second drove its own input and 32 nets lost all
  their loads. Mouth buffers are now roots of their own in the merge, buffers
  left without a load are removed, and the pass fails if it leaves any net
  without a load (FLW-0089, seen failing on the old merge with 32).

route-6: the clean checkout
---------------------------

A clean checkout ran ``make signoff`` from synthesis: place-10 (setup WNS
+0.012 ns, ideal clocks) and cts-5 (setup +0.036 ns slow, hold +0.028 ns
fast, placement parasitics; core-tree means 4.221 to 4.262 ns, register
tree 4.329 ns, bank lead 1.207 ns slow and 0.484 ns fast) at commit fa59d12,
whose stage inputs up to the clock tree are unchanged since. The route stage
was run again in the same checkout after each fault above was mended.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
   * - global route, first, before repair
     - 4 single overflows at bank pin edges; setup -1.871 ns, hold -0.747 ns
       slow, -0.374 ns fast
   * - global route after repair and the last mouth pass
     - 2 single overflows at bank pin edges; setup -0.550 ns (TNS -1.9),
       hold -0.106 ns slow, -0.075 ns fast
   * - detailed route, first attempt (stopped in antenna repair, DPL-0036)
     - 0 violations after 26 iterations; 432 nets (634 pins) over the
       antenna rules
   * - global route, resumed from the saved global-route database
     - 2 single overflows at bank pin edges and 1 at the west pin edge
   * - detailed route
     - 0 violations after the last iteration
   * - antenna check
     - 446 nets (635 pins) over the rules; not repaired
   * - timing on the flow's extraction (kit rules, one SPEF at both corners)
     - setup -7.391 ns (TNS -2,743), hold -1.031 ns slow, -0.656 ns fast

The routed timing is far from the global route's. The worst setup path is a
recovery check from the core reset whose capture clock arrives 6.98 ns
after the edge, against 4.2 ns planned by the tree and 2.53 ns at the
launching flop: the clock nets, routed on Metal2 to Metal5 with no rule of
their own, and the single group gates (``sg13g2_lgcp_1``) driving the long
nets to the mouth buffers, read far slower extracted than estimated. This is
the first item of closure: clock nets on Metal4 and Metal5 with a
non-default rule, a stronger driver behind each group gate, and the tree
balanced on routed parasitics.
