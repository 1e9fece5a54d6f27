eco-16: the change stage's second pass in a session of its own, with antenna cells and pin limits
===================================================================================================

The run: a clone of commit af65685, ``build/`` a link to a copy of release-2's build
folder (``flow/`` only; stages up to the change stage's first pass, built from a clean
checkout of 3dc7349, runs/release-2.rst), and ``make signoff NUM_THREADS=14
ECO_RESUME=pass2``: the change stage's second session on release-2's
``8_eco_pass1.odb``, then the views, the sign-off runs and the own checks. The
reports that the first session writes and the second reads were written by hand from
release-2's files: ``eco_pass1_counts.txt`` (1,446 nets routed in the first pass, antenna
counts 320, 17, 7, 5, 5 from its log) and ``eco_clock_lengths_route.txt`` (the clock nets'
routed lengths on release-2's ``7_route.odb``, with the stage's own procedure). The
stage's first session of af65685 runs the same commands as release-2's first pass (its
changes only add the two report files and a log line), so a clean checkout of af65685
should give the same ``8_eco_pass1.odb``; release-3 is that check. Started 05:26 UTC,
niced beside release-3; the second session ended at 06:31.

Two runs were started before it and stopped before their sign-off, since each was
overtaken by the next commit: eco-14 (cefc4d4, the session split alone) and eco-15
(393923b, with the antenna cells). Neither decided anything and neither has a record.

Hold: one kept clock net routed again
-------------------------------------

On release-2, pair 2's bank clock link (``clock_mouth_bank_210883``, 497 um between
its pins) was 538.5 um long after the first pass and 2,832 um at the end, with its cells
unchanged, which made the fast-corner hold miss at A_DIN[62] (runs/release-2.rst). The
second pass's detailed route had 1,640 nets to route where the pass had changed 555
(release-2's log, FLW-0153 and FLW-0154). A replay of the second pass in a fresh
session on release-2's ``8_eco_pass1.odb``, at 8 threads, with the number of nets
without wires printed after each step:

.. code-block:: text

   step                                   nets without wires  clock nets  the link
   =====================================  ==================  ==========  ========
   loaded, extraction read                0                   0           routed
   trees balanced (27 new pads)           27                  27          routed
   repair_design                          43                  29          routed
   setup repair                           43                  29          routed
   hold repair                            271                 29          routed
   new cells legalized                    271                 29          routed
   changed nets' wires removed (555)      555                 41          routed
   incremental global route ended         557                 41          routed
   =====================================  ==================  ==========  ========

So in a fresh session the pass leaves 557 nets to route and keeps the link; in the stage's
own session, after the first pass's incremental global route and antenna rounds, about
1,085 more nets lost their wires. Which call took them was not traced. The stage now runs
its two passes in two sessions (cefc4d4): ``ECO_STOP=pass1`` ends the first after
``8_eco_pass1.odb`` is written, and ``ECO_RESUME=pass2`` starts the second from it. It
also lists the clock nets before each detailed route (FLW-0202) and, at the end, the
clock nets routed over 1.5 times and 100 um longer than the route stage left them
(FLW-0205, ``eco_clock_lengths.txt``). On release-2 that list would hold two nets:
the bank link and ``clock_mouth_reg_210891`` (813.5 to 1,670.5 um in the second pass),
the register-tree link behind ``registers.s_axil_rdata[0]/CLK``, the one clock pin over
the 150 ps slew limit.

Antenna: diodes joined above the layer at fault
-----------------------------------------------

Release-2 kept four nets over the antenna rules through eight rounds. On its first-pass
database, net13174 carried four diodes at ``channel_entry_6_3678869`` (sg13g2_buf_2),
all joined to the net on Metal3, while the gate's Metal2 piece (a 260 um vertical run)
read 248.9 against 200; check_antennas counts a diode only on the layers at and above the
one that joins it (Metal3 read a required ratio of 282,156 there). In the second pass's
rounds a gate pin over a ratio whose net already carries a diode within 20 um now gets
the smallest cell of its family with 1.2 times the gate area that its worst ratio asks
for (393923b): the ratio falls with the gate area, whatever the router does with the
diode.

Pin limits
----------

The eight A_BIST_DIN pins over the slew limit and the A_DOUT[4] pin over the capacitance
limit were over on every extraction of release-2, from the first pass on, so
repair_design on the extraction left them. After the second pass's setup repair each
buffer or inverter driver of a pin over its slew or capacitance limit is made two sizes
larger, with the driver of its input where that is over 0.5 ns, and a bank output over
its capacitance limit gets an sg13g2_buf_4 next to its pin; clock nets are left alone
(af65685).

The stage
---------

From the second session's log (FLW lines):

.. code-block:: text

   trees and register tree      27 pads; register tree +0.049 ns slow, -0.055 ns fast (as release-2)
   pin limits                   8 slew and 1 capacitance violators: fanout5674 and fanout5682
                                sg13g2_buf_1 made sg13g2_buf_4, A_DOUT[4] of pair 2's lower bank buffered
   after repair (no new wires)  setup +0.009 ns slow, hold +0.349 ns slow, +0.120 ns fast
   changed and routed           560 nets changed, 562 routed, 41 clock nets among them (the new pads'
                                and the trees'), 0 router violations
   antenna rounds               10 nets: 6 diodes and 5 larger cells (fanout5737 sg13g2_buf_4,
                                three channel entries sg13g2_buf_8, ring.merge.cell_474 sg13g2_nor2_2);
                                then 1 net, 1 diode; then 0
   antenna nets, all rounds     320, 17, 7, 5, 5, 10, 1, 0, 0 (release-2: ..., 11, 5, 4, 4)
   nets routed, all rounds      2,025 (release-2: 3,106)
   clock nets routed longer     none (1,610 read)
   own extraction, after        setup -0.033 ns slow (TNS -0.102 ns), hold +0.347 ns slow and
                                +0.112 ns fast; no slew or capacitance violator
                                (release-2: setup -0.019 ns, hold -0.123 ns fast, 9 violators)

Sign-off
--------

``make signoff``'s func run (``--record``) on eco-16's build read SIGNOFF FAIL: 25
checks passed, clocks was open, and antenna, slack and electrical failed only on the
pending list, each with "nothing fails under the pending row ...: remove the row", since
the three classes now pass. Figures (``report.json``):

.. code-block:: text

   Check                      eco-16                                     release-2
   =========================  =========================================  ======================
   setup, slow                func and capture +0.145 ns, shift +0.511   +0.123, +0.489
   hold                       +0.121 ns fast and +0.369 ns slow in       -0.086 ns fast in func
                              every mode
   antenna                    0 nets                                     4 nets
   electrical                 no pin over a limit                        8 slew, 1 capacitance
   clock-pin slew, typical    1 of 6,383 pins, 203.06 ps at              318.4 ps, the same pin
                              registers.s_axil_rdata[0]/CLK
   port skew                  0.241 ns                                   0.242 ns
   DRC, LVS, routing          0 violations (DRC 3,604 s, niced),         clean
                              pass, 0 router violations
   power, IR (func)           86.88 mW; VDD 1.066% (12.79 mV)            86.96 mW; 1.066%
   placed cells, cell area    51,405 placed; 870,785 um2                 870,772 um2
   =========================  =========================================  ======================

The clock pin left over is the only register on ``clock_mouth_reg_210891``, whose pad
stands 758 um east at pair 2's channel mouth; it was 0.272 ns at slow on the first pass's
extraction too, so it comes from the tree stage's leaf, not from the change stage.
3d53eb4 gives such a pin a buffer beside it in the second pass (eco-17).
