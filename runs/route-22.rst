route-22: the route stage with the clock nets special in each repair
======================================================================

route-22 ran the route stage of 1c5f864 on cts-13's tree database (as place-18), at 14
threads, in a clean checkout. Its first part, to the database after repair_design, is
recorded in route-20 (route-22 section). The session ended there, and the stage was
resumed from that database (``ROUTE_RESUME=design``), which starts with a global route from
scratch; the straight stage goes on with the routes in memory, so the figures below are
not what one uninterrupted ``make route`` of that commit prints.

What changed against route-20: the clock nets, routed ahead of the signals and held
dont_touch since 3705ee3, are made special around every repair_design and repair_timing
call since 1c5f864, and ordinary again for each global route. route-20 lost the detailed
routes of 1,500 of its 1,610 clock nets in repair_design.

Route stage
-----------

From the route log (``make_route22.out`` and its resumed part), the timing lines of the
stage (FLW-0076) and its reports ``groute_timing.txt`` and ``route_timing.txt``:

.. code-block:: text

   Step                                    route-22                    route-20
   ======================================  ==========================  ===================
   clock nets with detailed routes          1,610 of 1,610 after every  110 after
                                            global route and before     repair_design
                                            the detailed route (no
                                            FLW-0198)
   setup at the first global route, slow    -8.171 ns                   n/a
   global route of the resumed database     17 and 9 overflow units     41 and 65
   setup repair at global route, slow       -4.528 to -2.878 ns,        n/a
                                            1,085 endpoints, 218
                                            buffers, 500 resized
   hold at global route before its repair   -0.081 ns fast (91          -1.459 ns fast
                                            endpoints)
   hold repair                              58 delay cells, +0.031 ns   n/a
   incremental repair rounds 1, 2, 3        -4.112, -0.244, -0.159 ns
                                            slow; hold +0.022, -0.003,
                                            -0.003 ns fast; 16 and 5
                                            overflow units each
   detailed route                           48 passes, 0 violations     61 passes, 2
                                            (54 min)                    Metal5 shorts
   wire                                     5,136,099 um (Metal2 16%,
                                            Metal3 37%, Metal4 21%,
                                            Metal5 24%)
   antenna (check_antennas)                 318 nets                    255 nets
   extraction: setup slow                   -0.414 ns, TNS -6.530 ns    -1.375 ns
   extraction: hold slow, fast              -0.159 ns, -0.105 ns        -1.140 ns fast
   ======================================  ==========================  ===================

Worst paths on the extraction (``route_setup_slow.txt``, ``route_hold_fast.txt``):

.. code-block:: text

   setup  ring.pair[3].channel.bank[0].mask_read[0] -> ring.merge.reduced_word[43]   -0.414
   hold   scan_lockup12 (latch, clk_reg) -> ring.pair[7].channel.bank[1].mask_access[0]  -0.105
   hold   registers.threshold[0] -> control.slot_threshold[8]                      -0.034
   hold   ring.pair[0].channel.write_data_q[14] -> ring.pair[0].channel.bank[0]    -0.028

Keeping the clock routes took the extraction's setup from -1.375 to -0.414 ns and hold
from -1.140 to -0.105 ns fast against route-20: the trees keep the balance that the tree
stage built, and the hold repair at global route needed 58 delay cells.

Not recorded: the route stage's ``groute_wire_length.txt``, ``route_wire_length.txt`` and
``route_area.txt`` are not written, since the shell's redirection does not take
report_wire_length and report_design_area, which print to the log; the wire figures above
are read from it.

eco-12: the change stage on route-22, then make signoff
--------------------------------------------------------

In the same checkout, moved to 3e2c3cf before the change stage started (the stages up to
routing have the same inputs there), ``make final NUM_THREADS=14`` ran the change stage,
GDS and views on route-22's database, and ``make signoff NUM_THREADS=14`` the sign-off
command and the own checks. 3e2c3cf runs the change stage's repair_design with the case
analysis lifted. ``make final`` took 118 minutes from the routed database (the change
stage wrote its database after 114), and ``make signoff`` 53.

From the change stage's log (FLW lines) and reports:

.. code-block:: text

   Step                                        pass 1                 pass 2
   ==========================================  =====================  ====================
   setup / hold slow / hold fast at the start  -1.056 / -0.253 /      -1.866 / -1.155 /
   (own extraction, C x 1.12 slow, x 0.88 fast) -0.090 ns             -0.419 ns
   latest core subtree, latest bank subtree    5.366, 3.224 ns        7.591, 3.228 ns
   pad buffers added to the subtrees           179                    275 (19 to 23 on
                                                                      each but core2_2)
   register tree against the core trees        -0.053 / -0.082 ns     +0.037 / -0.044 ns
   repair_design                               31 buffers in 28 nets  14 buffers in 20 nets
   setup repair, endpoints                     214, 58 resized        349, 82 resized
   hold repair                                 20 delay cells         3 delay cells
   nets routed again, detours (FLW-0169)       1,296, 154             4,074, 45
   router violations                           0                      0
   antenna rounds (nets over a ratio)          322, 26, 10, 7, 7      19, 5, 3, 3
   ==========================================  =====================  ====================
   end of the stage: setup -0.559 ns TNS -15.649 ns slow (from -1.056 ns), hold +0.253 ns
   slow and +0.025 ns fast, 3 antenna nets, 5,762 nets routed again in all rounds

The sign-off run (``build/signoff/tbd_integrator-func/report.json``, SIGNOFF OPEN: every
failure on the pending list) and the own checks:

.. code-block:: text

   Check                      eco-12                                         eco-11
   =========================  =============================================  ===============
   setup func slow            -0.469 ns, 13 of 15,171 endpoints, TNS -2.838  -0.933 ns, 165
                              ns, ring.pair[7].channel.bist_background_q to
                              pair 7 bank 0 A_BIST_DIN[54]
   setup capture slow         -0.012 ns, 4 endpoints (bank 0 mask_read[0] of  -0.933 ns, 150
                              pair 6 to ring.merge.reduced_word[32])
   setup shift slow           +0.487 ns                                      -0.023 ns
   hold, recovery, removal    pass in every mode at every corner (hold       pass
                              +0.068 ns func fast, recovery 4.106 ns func
                              slow, removal 0.583 ns func fast)
   antenna                    3 nets (ratios 212.0 on Metal3, 326.5 and 245.9     1 net
                              more on Metal2 at channel_entry cells)
   electrical, slow           8 slew pins (A_BIST_DIN[38] and [39] of pair   21 slew, 6 and
                              2 bank 1 at 0.646 ns against 0.595 ns), 3      17 capacitance
                              capacitance pins (registers.llr[46] Q, 313.4
                              fF) in every mode; no scan_in port buffer
   clock-pin slew, typical    1 of 6,383 pins, 401.4 ps at                   451.3 ps
                              registers.s_axil_rdata[0]/CLK
   port skew                  0.234 ns clk_core, 0.232 ns clk_reg (slow)     0.498 ns
   DRC, LVS, routing          clean, pass, 0 router violations               the same
   IR (1.25 x power)          func 87.80 mW: VDD 1.070% (1.337%), VSS        1.058%, 0.897%
                              1.016%; shift 67.22 mW: VDD 0.907%, VSS
                              0.931% (1.164%)
   cells, cell area           35,717 cells; 879,955 um2 placed (52,105       930,217 um2
                              instances with fill and pads)
   mutants                    29 of 30, control 20 of 20                     the same
   tree match (own)           +0.146 ns slow, -0.008 ns fast (limit 0.150)   -0.057, -0.075
   scan shift, four-state,    pass (65, 24, 8 with the smallest gap 8.573    pass
   shift edges, BIST          ns slow, 38)
   reset clear arcs (own)     fail: core reset to s_axil_rdata -1.575 ns,    -2.077 ns
                              to 393 other registers -3.093 ns (A_BIST_DIN
                              [54] of pair 7 bank 0); register reset -0.097
                              ns to s_axil_rdata
   hand-off IR, LEF, chains,  pass
   Liberty at three corners
   =========================  =============================================  ===============

The case analysis lifted in repair_design took the scan_in port buffers off the
electrical list: no scan_in net is over a limit in shift.

Why the trees came out 2 ns later in the second pass
-----------------------------------------------------

Pass 2's latest core subtree, clock_mouth_core2_2, read 7.591 ns where pass 1 had padded
it to 5.330 ns, and every other core subtree was padded by 19 to 23 buffers to meet it,
so that the core clocks arrive at about 7.4 ns at the slow corner (clock_arrival_clk_core
7.399 ns). In own sessions on pass 1's database (``8_eco_pass1.odb``) and its extraction:

- Two of core2_2's nine new pads, with pin boxes of 106 and 75 um, drove 353 and 243 fF,
  with 1.109 and 0.779 ns of slew and 0.682 and 1.269 ns of delay; the next pad then took
  0.519 ns. Their global routes run some 600 um east along Metal5 at y = 1,296 um and
  back: the incremental global router found no room near the pins in the mouth, and the
  stage's detour report (FLW-0169) had listed 154 such changed nets.
- 15 pads of the stage's subtrees had over 0.3 ns of output slew: those two, and the first
  pad of each tree stage's chain, which drives the 420 to 720 um to the subtree's first
  buffer. Made sg13g2_buf_8 in the session, core2_2 read 6.180 ns, and the other subtrees
  0.25 to 0.35 ns earlier; the detoured wire's own delay stays.
- On pass 1's database before its detailed route (``8_eco_placed.odb``), 81 of the 154
  detoured nets were given their pin box, widened by one global-route cell, as guide on
  Metal1 to Metal5 (the other 73 were missed by a fault in the session's name parsing,
  since fixed), and detail-routed at 4 threads: 0 violations after 17 passes. On its
  extraction core2_2 read 5.636 ns, and the other subtrees within 0.03 ns of pass 1's;
  setup read -0.206 ns and hold +0.208 ns at the slow corner, where pass 1's own
  extraction read -1.866 ns and -1.155 ns (the session's database lacks pass 1's antenna
  rounds, which change about 370 signal nets).

b5cfeb5 puts both into the change stage: the pin-box guides for every detoured changed net
(straighten_detours, after each global route of the changed nets), and the pads over 0.3
ns of slew made sg13g2_buf_8 ahead of each balance (upsize_detoured_pads).

eco-13 runs the change stage on route-22's database, in a clean checkout with route-22's
stage outputs copied in. Its first try (b5cfeb5) made 13 pads sg13g2_buf_8, read the
latest core subtree at 5.030 ns and the latest bank subtree at 2.881 ns (eco-12: 5.366
and 3.224 ns), added 155 pads (eco-12: 179), and stopped in the first pass's placement
check on 14 overlaps at the upsized pads (DPL-0033): the tree stage holds its pads FIRM,
and the legalizer does not move them. d92eae5 sets an upsized pad PLACED; an own session
on route-22's database legalized the 13 pads and passed the placement check, and failed
as eco-13 did without the change. The second try (d92eae5) passed the first pass's
placement check, gave 108 detoured changed nets their pin box as guide (FLW-0201) and had
begun the first pass's detailed route of 1,097 changed nets when the session that ran it
ended; it left no routed database and no figures. When the release run (runs/release-1.rst)
stopped in its route stage, the second try was run again from the start, in the same
checkout at d92eae5 with route-22's stage outputs, at 14 threads: ``make final`` and
``make signoff``.

The change stage of eco-13 against eco-12's, on the same route-22 database (the stage's
own figures, on its own extraction of each pass; FLW-0125, FLW-0136, FLW-0162, FLW-0163
and the stage's reports ``eco_before.txt``, ``eco_pass1.txt``, ``eco_after.txt``):

.. code-block:: text

   step                                  eco-12 (3e2c3cf)        eco-13 (d92eae5)
   ====================================  ======================  ======================
   before the change, slow setup / hold  -1.056 / -0.253 ns      the same
   pass 1 pads made sg13g2_buf_8         none                    13
   pass 1 latest core / bank subtree     5.366 / 3.224 ns        5.030 / 2.881 ns
   pass 1 pads added                     179                     155
   pass 1 detoured nets given guides     none                    108 of 1,097
   pass 1 extraction, slow setup / hold  -1.866 / -1.155 ns      -0.266 / +0.172 ns
   pass 1 extraction, fast hold          -0.419 ns               +0.039 ns
   pass 2 latest core subtree            7.591 ns                5.386 ns
   pass 2 pads added                     275                     27
   after, slow setup (TNS)               -0.559 ns (-15.649)     -0.019 ns (-0.063)
   after, slow hold                      +0.253 ns               +0.354 ns
   after, fast hold (TNS)                +0.025 ns               -0.123 ns (-9.357)
   diode rounds, nets (FLW-0127)         322, 26, 10, 7;         320, 17, 7, 5;
                                         19, 5, 3                11, 5, 4
   router violations, each route         0                       0
   nets routed again, all rounds         5,762                   3,106
   ====================================  ======================  ======================

The detour guides and the pad upsizing did what the own sessions had shown: the second
pass's latest core subtree stayed within 0.36 ns of the first's, and setup on the
stage's extraction came to -0.019 ns. Fast hold ended 0.123 ns short (FLW-0168, hold
worse after the change): the second pass's repair read +0.120 ns fast on its new nets
without wire (FLW-0159), and the routed nets took it below zero.

eco-13's sign-off run (``make signoff NUM_THREADS=14`` in the same checkout, SIGNOFF OPEN:
every failure on the pending list) against eco-12's:

.. code-block:: text

   Check                      eco-13                                         eco-12
   =========================  =============================================  ===============
   setup, slow                pass in every mode: func and capture +0.123    -0.469 func,
                              ns, shift +0.489 ns                            -0.012 capture
   hold                       func fast -0.086 ns (134 of 15,167 endpoints,  +0.068 ns
                              TNS -4.047 ns, pair 2's write_data_q[62] to
                              its lower bank's A_DIN[62]); shift and
                              capture +0.121 ns fast; slow +0.371 ns
   recovery, removal          pass                                           pass
   antenna                    4 nets (212.0 on Metal3, 450.2 and 248.9 on    3 nets
                              Metal2 at channel_entry cells, one more)
   electrical, slow           8 slew pins (A_BIST_DIN[38] to [41] of both    8 slew, 3
                              banks of pair 2, 0.628 against 0.595 ns), 1    capacitance
                              capacitance pin (pair 2 bank 0 A_DOUT[4],
                              67.9 against 64 fF), in every mode
   clock-pin slew, typical    1 of 6,383 pins, 318.4 ps at                   401.4 ps
                              registers.s_axil_rdata[0]/CLK
   clock arrival, slow        clk_core 5.161 ns, clk_reg 5.219 ns            7.399, 7.548
   port skew                  0.242 ns                                       0.234 ns
   DRC, LVS, routing          clean, pass, 0 router violations               the same
   IR                         func 86.96 mW: VDD 1.066%, VSS 1.012%; shift   1.070%, 0.931%
                              66.44 mW: VDD 0.904%, VSS 0.927%
   cells, cell area           35,717 cells; 870,772 um2 placed               879,955 um2
   mutants                    30 of 30 caught (1 others proved equivalent,   29 of 30
                              1 set aside), control 20 of 20
   tree match (own)           +0.055 ns slow, -0.054 ns fast (limit 0.150)   +0.146, -0.008
   scan shift, four-state,    pass (65, 24, 8 with the smallest gap 8.912    pass
   shift edges, BIST          ns slow, 38)
   reset clear arcs (own)     fail at the slow corner: core reset to         -1.575, -3.093,
                              s_axil_rdata -1.214 ns, to 393 other           -0.097
                              registers -1.374 ns (A_BIST_DIN[54] of pair
                              7 bank 0); register reset +0.190 ns
   hand-off IR, LEF, chains,  pass (IR at 1.25 x: func VDD 1.332%, VSS       pass
   Liberty at three corners   1.265%; shift VDD 1.129%, VSS 1.159%)
   =========================  =============================================  ===============

The hold miss at pair 2's lower bank: the bank's A_CLK arrives at 2.002 ns at the fast
corner, 0.75 ns of it in the link from the tree stage's pad clock_pad_bank_2_0 (at 996,
1202 um) to its subtree's first buffer (at 514, 1217 um), a 497 um pin box that carries
519 fF on the extraction; pass 1's global route had taken that net 3,290 um for a
500 um box (FLW-0169) and given it its pin box as guide. The launching register's clock
(the core2 subtree, 2.106 ns) leads by only 0.1 ns, so the bank's 0.347 ns hold time is
not covered. The hold repair of the second pass read +0.120 ns fast before the new nets
were routed. Not yet measured: the routed length of that link, and whether its detailed
route followed the guide.

