Fences placed from their corners (place-13, route-9)
===================================================

``make signoff NUM_THREADS=8`` in a clean checkout of commit 6d63828, which retried a
failed legalization with a wider reach (route-8's DPL-0017) and let global-route
overflow over the route stage's limits go on with a warning up to five times them.

================================  ===============================================
Stage                             Result
================================  ===============================================
synthesis                         35,466 cells (route-8's checkout had 35,464 and
                                  route-7's 35,508 from the same RTL)
placement (place-13)              setup +0.026 ns slow, ideal clocks; the first
                                  legalization moved cells up to 289.0 um and
                                  raised wire length by 5% (74.4 um and 3% in
                                  place-11 and place-12)
clock tree (cts-8)                setup +0.022 ns slow, hold +0.030 ns fast
                                  (placement parasitics)
first global route (route-9)      6,180 units of overflow (Metal4 4,321, Metal5
                                  1,482), 6,075 away from bank pin edges, at the
                                  north-east corner; the stage stopped (FLW-0070)
================================  ===============================================

The layout picture of the placed database showed channel 1 (north-east) with its cells
in two heaps at its ends and its middle empty, where place-11 had them spread over the
channel. The same stage inputs were taken again from the database ahead of that
legalization (``5_stitch.odb``, with the stage's repair replayed at eight threads, which
repeated its counts: 501 buffers joined their driver's fence, 1,055 mouth buffers, 624
cells joined a channel fence). Every fence was 46 to 49% full of cell area, and 2 to 6
cells a fence lay partly outside it: repair buffers that had joined a channel fence
because their centre was inside it, while their edge stood over it, and one
(``wire6286``) 2 sites west of channel 1's fence.

The legalizer (OpenROAD's detailed placement) searches for a fence cell's site only
inside the fence, outward from where the cell stands: a cell that starts two sites or
rows outside finds none. It then places the whole fence again from its corners, each
cell within its reach of the nearest corner, and stops with DPL-0017 when that fails.
With the fence cells moved one site and one row inside their fences first, the same
legalization moved cells at most 70.6 um and raised wire length by 3%. Without that, it
moved 366 fence cells over 150 um (at most 289.0 um, as in place-13).

Route-8's stage again
---------------------

The route stage of commit 6d63828 ran once more on route-8's tree database (cts-7) at
six threads. Its legalization after ``repair_design`` stopped at the default reach
(DPL-0017) and passed at a reach of 600 x 800 um, but with cells moved up to 301.9 um
and 5% more wire: the corner start had passed instead of stopping. The global route
after it overflowed by 12,120 units, and the stage stopped.

Change
------

Commit 1c7dac7: ``settle_cells`` (``flow/channels.tcl``) keeps every fence cell, those
that join a fence included, one site and one row inside its fence before each
legalization; ``legalize`` (``flow/setup.tcl``) warns when a fence cell moves over
150 um (FLW-0143), which the replayed legalization above showed on its bad input.
