Floorplan
=========

The block is a rectangle with its long edge to the north, where it faces the memory
subsystem. Two columns of eight banks stand against the west strip and the east edge,
and the logic fills the spine between them. The flow builds it in ``flow/floorplan.tcl``,
``flow/scan.tcl`` and ``flow/pdn.tcl``, which find the banks, pins and flops by query.
The figures below come from the floorplan stage of run place-9 (LANES = 4, 80 um
channels), except where a section names another run.

Outline
-------

The core area is the synthesized standard-cell area plus the bank area, divided by the
starting utilization of 53%, at a width of 1.5 times the height. The height is rounded to
whole rows (3.78 um) and the width to whole sites (0.48 um). The die adds 10.08 um on the
east and west sides and 11.34 um on the north and south sides, which puts the core origin
on the site and track grid.

================================  ===============
Quantity                          Value
================================  ===============
Standard-cell area (synthesis)    0.566 mm²
Bank area (16 x 784.48 x 191.34)  2.402 mm²
Core area                         5.596 mm²
Core                              2,897.28 x 1,931.58 um
Die                               2,917.44 x 1,954.26 um
Utilization at the floorplan      53.0%
================================  ===============

The outline is computed, never set by hand. If the bank stack does not fit it, the
floorplan stops with an error and the channel height must come down.

Bank columns
------------

Bank pair p holds banks 2p and 2p + 1. The even pairs stand in the west column and the
odd pairs in the east column, with pairs 0 and 1 at the north end. The floorplan reads the
pair and bank index from the last two generate indices of each macro's instance name
(``ring.pair[p].channel.bank[b].memory.macro``) and stops unless it finds banks 0 to 15
exactly once.

Each pair faces itself across a channel. The upper bank is placed in R0 with its Metal2
pins on its lower edge, and the lower bank in MX with its pins on its upper edge. Pairs
stand back to back with a 12 um gap. The stack is centred on the core height.

=============================  =============
Quantity                       Value
=============================  =============
West strip                     120 um
Channel height                 80.82 to 84.60 um
Gap between pairs              9.00 to 16.56 um
Spine width                    1,208.00 um
Stack height                   1,886.72 um
=============================  =============

The channel was first 60 um (61.92 um after rounding to rows, runs place-1 to place-5).
Global routing then showed that each channel must carry along its length the 80
reduced bytes, the 64 write-data bits and the addresses besides its own local wiring,
so the channel was raised to 80 um (run route-1 gives the overflow before and after).
The pair pitch is rounded up to whole rows, so back-to-back banks keep at least 12 um.
The stack with four 80 um channels is 1,887 um against a core height of 1,932 um, so
the outline still fits without being enlarged.

The global router gives a pin to the gcell (7.2 um, 15 Metal2 pitches) under its
centre. Where the bank covered most of that gcell, the pin had no Metal2 capacity to
leave by, so each bank is moved down by whole rows, at most three, until its pin edge
lies in a gcell that is mostly channel. The channels are then 80.82 to 84.60 um high and
the gaps between pairs 9.00 to 16.56 um (place-9).

Every bank is placed on the manufacturing grid, on the site grid in x and on a row edge
in y, and is fixed. Its halo keeps cells 4 um from the pin edge and 8 um from the other
edges, so the gap between back-to-back banks holds no cells. The floorplan checks that
every bank lies inside the core, on those grids, and overlaps no other bank.

Fences
------

Nothing below Metal5 can cross a bank column from north to south, so a cell of a pair
placed anywhere but its own channel pulls its nets across the banks. Synthesis maps the
bank pairs and the bank merge as modules and flattens them afterwards, so their cells keep
their instance paths (``ring.pair[p].channel.*``, ``ring.merge.*``). Placement puts each
pair's cells into an exclusive fence over its channel and the merge into an exclusive
square at mid-height in the spine, sized for its cells at half density (155.7 um in
place-8). A buffer that repair adds on a net driven inside a fence joins that fence. The
fences take effect only through a ``dbGroup`` of each region.

Placement also cuts the rows over each column back to the bank halos, between the pairs
and between a column and the core edge, since a cell there reaches no channel without
crossing a bank. Placement blockages would serve as well, but global placement counts
them into every fence and then diverges. Before each legalization, a free cell inside a
channel (a clock or hold buffer) joins that channel's fence, every cell of a fence is
moved wholly inside its fence, one site and one row clear of its edges, and a free cell
over a column is moved sideways out of it. The legalizer looks for a fence cell's site
only inside the fence, outward from where the cell stands, so a cell that starts two
sites or rows outside finds none; the legalizer then places the whole fence from its
corners, which left one channel's cells in two heaps at its ends (place-13, 6,180 units
of overflow at the first global route), or stops (DPL-0017, route-8). The legalization
reports any fence cell that it moves over 150 um.

Channel mouths
--------------

A net of three or more pins with pins both inside and outside a channel is split by
buffers at the channel's mouth, just outside the column at the end towards the rest of
the net: an entry buffer for each channel that the net enters and an exit buffer for the
driver's channel. Every net is then either a two-pin net, or lies in one channel and its
mouth, or lies outside the columns, so a global-route tree never needs a vertical wire
over a bank. The pass runs after every repair, in placement, after the clock tree and at
global route (``flow/channels.tcl``). place-9 has 1,103 mouth buffers, and placed setup
is +0.055 ns against +0.025 ns in place-8.

The clock trees follow the same rule. Each group gate feeds one buffer at the mouth of
each of its two channels and one in the spine for its other sinks, and the bank gate
feeds eight mouths through a trunk buffer per column. The tree builder then makes a tree
under each of those buffers, and each subtree is padded to the latest one (see the clock
tree document).

Routing over the banks
----------------------

The banks' own obstructions cover Metal1 and Metal3 entirely and Metal2 everywhere but
at the pins. Metal4 is covered at 91% by obstructions and supply pins, with short gaps
between the supply pins, so the floorplan adds a Metal4 routing blockage over each bank.
Signals cross the banks east to west on Metal5 between the supply straps, and north to
south in the channels and the spine.

The global router blocks the top routing layer over a macro that covers the layer below
it. With Metal5 as the top layer, it took Metal5 over the banks as blocked as well, and
the Metal5 resources fell from 1,170,964 to 805,987 gcell tracks. The flow therefore
names TopMetal1 as the router's top layer with an adjustment of 1.0, so that it carries
no wire, and limits detailed routing to Metal2 through Metal5. On cts-3 this alone took
the overflow after five iterations from 40,902 (route-3, twenty iterations) to 8,479.

At routing, the flow lowers the Metal3 adjustment from 0.5 to 0.3 and the Metal5
adjustment from 0.15 to 0.0: each channel mouth carries about 200 signals over some
85 um of height, which the placement derating does not leave room for (route-5). The
detailed router is limited to Metal2 through Metal5 by ``set_routing_layers`` ahead of
``detailed_route``.

Before the first global route and after each repair, the mouth pass (``mouths.tcl``)
removes entry buffers that are driven from inside their own channel and exit buffers whose
loads all lie in it, merges the further entries of one signal into the same channel into
the first, and removes the buffers that this leaves without a load. It fails if any net is
left without a load. The global route may then end with up to 80 single overflows on the
gcell just inside a bank's pin edge, where the access point of a pin falls on a track of
the bank's gcell, and with up to 40 units of overflow elsewhere. More is reported, and
five times more stops the flow. The detailed router is left to resolve these. The first global routes of cts-6 end with 18
to 25 of the first kind and 0 to 4 units elsewhere, and the route after timing repair
has given 47 and 28, all in the channels of pairs 2 and 3 and at their mouths. The
count changes from run to run of the same database.

Each global route from scratch takes the congested nets through the mouths round new
detours, so timing repaired on one route does not hold on the next: route-10 read
setup -0.527 ns after repair and -3.848 ns on the route from scratch after it. After
its last route from scratch the route stage therefore repairs in three rounds on the
kept routes: ``repair_design`` with 20% margins on slew and capacitance and
``repair_timing`` with a 0.1 ns setup margin on the routes, legalization, and a new
route of the changed nets only (incremental global routing). The mouth pass does not
run in these rounds. On route-10's database this read setup -2.639 ns (TNS -21.0 ns)
and hold -0.309 ns at the fast corner at the stage's last global route, against
-3.848 ns (TNS -495.5 ns) and -0.511 ns; it has not yet been carried to a routed
database.

Antennas
--------

Long nets break the antenna rules where one Metal3 or Metal4 run reaches a gate before
any higher metal joins the driver. In route-6 nearly all of the 446 such nets had their
gate more than 400 um from the driver, most of them at channel entry buffers fed from the
middle of the die. Repair breaks nets longer than 1,000 um. Diodes are not inserted.
Diodes inserted by repair after detailed routing could not be legalized beside the
fences (route-5). A diode placed before global routing beside every sink more than
300 um from its driver (4,237 diodes on cts-6) raised the overflow of the first global
route from 22 units, all at pin edges, to between 24 and 95 units in the channels of
pairs 2 and 3 and at their mouths, with a different result at four and at eight threads,
and left a diode that the legalizer could not place after repair (DPL-0017). The route
stage only checks the routed database.

The change stage on the routed database places the diodes where the routed wires
need them: ``check_antennas`` lists every gate pin over a ratio, and an
``sg13g2_antennanp`` is put at that pin's cell, on its net, in the cell's fence where
it has one. The new cells are legalized with every unchanged cell locked, and every
signal net is routed again. On route-7 (eco-1) this put 336 diodes at the 336 pins of
the 314 nets over the rules, and 94 nets broke the rules after the new routes, where
route-7 had 319 in its sign-off run. Eco-2 put 350 diodes and, with every guide made
again, ended with 203 nets over the rules: diodes placed for one set of routes protect
little once the nets take others.

Wire parasitics
---------------

The technology LEF gives about half the capacitance that extraction finds, so every
estimate before routing is made with per-layer values fitted to an extracted design.
``scripts/rc_fit.py`` solves, by least squares over the 48,805 routed nets of route-6,
for the capacitance and resistance per micron of each layer and the resistance of each
via, from the routed DEF and the typical-corner SPEF of the sign-off run. The median
error of the fitted capacitance is 9.7% on nets over 10 fF.

=======  ==============  ==============
Layer    Resistance      Capacitance
=======  ==============  ==============
Metal2   0.438 ohm/um    0.135 fF/um
Metal3   0.441 ohm/um    0.178 fF/um
Metal4   0.439 ohm/um    0.181 fF/um
Metal5   0.440 ohm/um    0.210 fF/um
=======  ==============  ==============

Vias fit at 20 ohm. The capacitance is scaled by 1.12 at the slow corner and 0.88 at
the fast corner, as sign-off scales the extraction.

Pins
----

Signal pins use Metal2 to Metal5 only, and no signal is routed above Metal5.

The stream pins lie on the north edge over the spine, on Metal4, in this order from west
to east: video, refill, scores, detections. Each stream gives its ``tdata`` bits in
ascending order and then ``tvalid``, ``tready``, ``tlast`` and ``tuser``, where the stream
has them. The 240 pins are spread evenly over the spine with 20 um kept free at each end.

The west edge carries, from north to south on Metal3 at a 4.2 um pitch, the AXI4-Lite
ports by channel (AW, W, B, AR, R), then ``clk_core``, ``clk_reg``, ``clk_test``,
``rst_core_n`` and ``rst_reg_n``, then ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out`` and ``scan_phase``. ``clk_core`` is at mid-height of the die.

Power grid
----------

The grid has Metal1 rails on the rows, Metal5 straps running east to west and TopMetal1
straps running north to south. TopMetal2 is not used.

==============  ========  ==========  =================================
Layer           Width     Pitch       Notes
==============  ========  ==========  =================================
Metal1          0.44 um   3.78 um     rails, one per row edge
Metal5          2.4 um    22.68 um    VDD and VSS 11.34 um apart
TopMetal1       8.0 um    40.0 um     VDD and VSS 20 um apart, to the die edge
==============  ========  ==========  =================================

The rows, and with them the rails, are cut 1 um around each bank before the grid is
built, inside the placement halo. Rails that ran on under a bank touched its inner Metal1
(805,352 LVS faults at the banks' edges in route-6).

The rails reach TopMetal1 through stacked vias. Metal5 is parallel to the rails, so its
straps lie between rails, 1.89 um off a row edge. A stacked via of one net then never
lands under a Metal5 strap of the other net.

Each bank has its own Metal5 straps at the same width and pitch, placed from the bank's
origin. Their phase puts VDD straps inside the 38.8 um periphery band, where they meet the
``VDD!`` pins, and over the array, where they meet ``VDDARRAY!``. The band lies at the
bottom of an R0 bank and at the top of an MX bank, so the two orientations have their own
offsets (9.45 um and 23.13 um). ``VSS!`` runs the full height. The straps join the Metal4
pins below and the TopMetal1 straps above. ``VDD!`` and ``VDDARRAY!`` are connected to VDD
and ``VSS!`` to VSS by global connection.

Each net enters only at six TopMetal1 pins, three on the north edge and three on the south
edge, on the straps nearest the middle of the west column, the middle of the die and the
middle of the east column. Every TopMetal1 strap is extended to the die edge, so the tap
straps reach it.

The limit is a static drop of 1.6% (19.2 mV) per net at the case's own power. The banks
draw 128 mW at 115 MHz (fifteen reads of 68.9 pJ and one write of 80.0 pJ a cycle), which
is most of the block's power, and their current enters at the Metal4 pins of all sixteen
banks. The sizes were chosen from a sheet estimate and then measured. Fed from the north
and south edges alone, the TopMetal1 sheet at 8 um in 40 um (0.105 ohm a square per net)
drops about 1 mV. Most of the drop is where each tap's 18 mA spreads sideways, which
Metal5 at 2.4 um in 22.68 um (0.97 ohm a square per net) has to carry. Metal5 keeps 79%
of its tracks for signals.

``make grid-drop`` runs ``flow/grid_drop.tcl`` on the placed database. It gives each bank
its 8.0 mW, takes the logic's power from the timing model at the slow corner and analyses
both nets with the six taps as the only sources. The drop of this revision has not been
measured yet.

Checks
------

The flow stops on any of the following, which ``make ci-place`` runs through global
placement:

- a bank outside the core, off the manufacturing or site grid, or over another bank,
- a bank stack taller than the core,
- a signal pin left without a place on the edge,
- a supply pin of any instance on no net, or a supply net that fails ``check_power_grid``,
- a constraint that matches no object,
- a warning from ``check_setup``, such as an unconstrained endpoint.
