Clean checkout at six threads (place-12, cts-7, route-8)
========================================================

``make signoff NUM_THREADS=6`` in a clean checkout of commit 0ef880b, whose stage
inputs up to the route stage match those of place-11, cts-6 and route-7 except for the
thread count (the tree procedures moved to ``flow/trees.tcl`` unchanged).

================================  ===============================================
Stage                             Result
================================  ===============================================
placement (place-12)              setup +0.007 ns slow, ideal clocks
clock tree (cts-7)                setup +0.026 ns slow, hold +0.032 ns fast
                                  (placement parasitics)
first global route                8 single overflows at bank pin edges, 4 units
                                  elsewhere (limits 80 and 40)
repair_design, global-route RC    178 slew, 67 capacitance and 626 long-wire
                                  misses; 870 buffers in 660 nets, 122 cells
                                  resized
mouth pass and legalization       178 cells joined a channel fence, 278 moved off
                                  the bank columns or into their fence; the
                                  legalizer then could not place
                                  ``ring.pair[2].channel.bank[0].address_q[2]``
                                  (DPL-0017) and the stage stopped
================================  ===============================================

The legalizer's failure sits in the fence of pair 2's channel. The fences were 41 to
43% full of cell area after the tree (cts-7), as in cts-6, and route-7's fence of pair
2 was 45.6% full after the same repair, so the fence as a whole was not full; where the
flop found no site within the legalizer's reach (500 sites and 100 rows) has not been
found. Route-7 passed the same step on the database of eight threads. The route stage
keeps no database from before this legalization, so the failure is not yet reproduced.
