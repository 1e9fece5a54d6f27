Global routing over the bank columns
====================================

route-1 and route-2
-------------------

Global routing of the first clock-tree database (cts-1, cts-2) did not
converge. route-2 stopped after 20 congestion iterations::

    [ERROR FLW-0070] global route overflows
    Total overflow 73,363 (Metal2 19,589, Metal3 23,663, Metal4 21,885, Metal5 8,226)

Nearly all of the overflow lay in gcells of zero vertical capacity over the
banks, where Metal2 and Metal4 are blocked and Metal5 runs east to west.
Nets ran north and south straight across a bank column: 441 of 1,943
pair registers sat outside their own channel, the column merge sat in other
channels and in the west strip, and single repair buffers drove cells in
several channels. Layer adjustments alone did not cure it (43,479 with the
stock adjustments, 22,022 with none, in three iterations).

Placement changes
-----------------

Each change below was judged by a five-iteration global route of the placed
database (before the clock tree, so the clock and ``scan_en`` nets are still
unbuffered).

.. list-table::
   :header-rows: 1

   * - placement
     - total overflow
     - note
   * - place-5: pairs in exclusive channel fences, 60 um channels
     - 11,014
     - 9,962 of it in zero-capacity gcells, mostly pair-to-merge nets
   * - place-5 with a buffer at each channel mouth
     - 28,149
     - rejected: up to 150 buffers at one point per channel
   * - place-6: 80 um channels
     - 8,646
     - the stack is 1,886.7 um in a 1,931.6 um core
   * - place-7: merge in an exclusive square at mid-spine
     - 13,136
     - pair-to-merge crossings fell from 5,942 gcells to 167, repair buffers
       in the gaps between banks rose
   * - place-8: repair buffers join their driver's fence, 8 um halos
     - not measured
     - FastRoute stopped with GRT-0229; CUGR reported 1,740 wire overflow
       against 2,336 on place-5

The fences only took effect once each region held a ``dbGroup``; a region
with instances added directly is not seen by global placement.

cts-3 and route-3
-----------------

place-8 (WNS +0.025 ns at placement) was taken through the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS after repair
     - +0.046 ns
     - +2.890 ns
   * - hold WNS after repair
     - +0.090 ns
     - +0.027 ns
   * - bank clock lead over the channel registers
     - 1.128 ns
     - 0.503 ns
   * - largest core-tree skew
     - 0.475 ns
     - 0.230 ns

Global routing of cts-3 still overflowed after 20 iterations (route-3)::

    Metal2 12,983   Metal3 13,922   Metal4 11,008   Metal5 2,989   Total 40,902

With the clock tree, the hold buffers and the buffered ``scan_en`` the
demand rose from 31% to 44% of the derated resources. The overflow is again
mostly in zero-capacity gcells: repair and hold buffer nets, pair-to-merge
nets and clock leaf nets, whose buffers join no fence. Ten iterations on the
same database with lighter Metal2 and Metal3 adjustments gave:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3 adjustment
     - total overflow
   * - 0.65, 0.5 (flow setting, 20 iterations)
     - 40,902
   * - 0.3, 0.3
     - 11,257
   * - 0.1, 0.1
     - 8,582

Detailed routing was not started, since the flow starts it only without
overflow. Still to do: clock and hold buffers placed inside the fence of
their loads, and the channel's horizontal demand (80 reduced bytes, 64 write
data bits and the addresses along each channel) set against its tracks
before the adjustments are lowered.

Metal5 over the banks, channel mouths (place-9, cts-4, route-4)
---------------------------------------------------------------

The congestion report of route-3 was sorted by gcell position. Of the
overflow, 12,767 lay on horizontal edges over the bank interiors with zero
capacity, although the banks leave Metal5 free between the supply straps.
The router's resource table showed why: Metal5 had 805,987 gcell tracks, the
figure for a Metal5 blocked over every bank. The router blocks the top
routing layer over a macro that covers the layer below it. With TopMetal1
named as the top routing layer at an adjustment of 1.0, Metal5 rose to
1,170,964 tracks, and five iterations on cts-3 left 8,479 (Metal4 6,127),
nearly all of it vertical over the banks on repair, hold and clock nets.

Sorting the nets of cts-3 by the regions of their pins gave 678 repair-buffer
nets and 243 clock nets with pins in two or more channels, and about 100
cells in each gap between pairs, where the halos had not kept the legalizer
out. place-9 therefore cuts the rows over the columns, splits every net of
three or more pins at the channel mouths after each repair (1,103 buffers),
builds each clock tree below one buffer per channel mouth, and moves the
MX banks down by up to three rows so that every bank pin lies in a gcell
that is mostly channel.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8, cts-3
     - place-9, cts-4
   * - placed setup WNS (ideal clocks)
     - +0.025 ns
     - +0.055 ns
   * - overflow, five iterations on the placed database
     - 8,646 (place-6)
     - 824 (Metal4 661, unbuffered clock nets)
   * - setup WNS after the tree, slow
     - +0.046 ns
     - +0.050 ns
   * - hold WNS after the tree, fast
     - +0.027 ns
     - +0.026 ns
   * - core-tree insertion, slow
     - 3.58 to 3.66 ns
     - 4.19 to 4.26 ns
   * - bank lead, slow and fast
     - 1.128 and 0.503 ns
     - 1.211 and 0.486 ns
   * - design area (with the banks)
     - 3,159,530 um2
     - 3,178,815 um2, 57%

The first cts-4 attempt gave no tree below the mouths: the tree builder
skips a net that one of its own buffer types drives (CTS-0105), so the
mouth, trunk and spine buffers are now ``sg13g2_buf_16``, which the builder
does not use. The mouth subtrees came out 0.3 to 0.8 ns ahead of the spine
subtrees and were padded with 5 to 8 buffers each, so the insertion delay
rose by about 0.6 ns.

Global routing of cts-4 (route-4) ended after 20 iterations with 503 overflow,
against 40,902 in route-3, and stopped as designed before repair and
detailed routing::

    Metal2 4   Metal3 55   Metal4 286   Metal5 158   Total 503   (34.9% of the derated resources)

Of it, 127 lies on vertical edges of zero capacity over the bank interiors,
90 at the bank pin edges and 51 in the halos; the rest is spread over
channels (87) and the spine (42) with at most 4 a gcell. Still to do: find
the nets that still cross a bank vertically (two-pin nets, which the mouth
pass leaves alone) and the pin-edge gcells, then route in detail.
