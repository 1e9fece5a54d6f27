release-2: Release 1.0, make signoff from a clean checkout of 3dc7349
====================================================================

The release run: a clean clone of commit 3dc7349, ``build/`` a link to an empty folder,
then ``make signoff NUM_THREADS=14`` and ``make release NUM_THREADS=14`` on the same
build, on 15 cores with nothing else of the flow running. Started 2026-12-26 22:20 UTC;
``make signoff`` ended 2026-12-27 04:20.
``make release`` was started by hand at 03:30, once the func run of ``make signoff`` had
only its DRC left, and ran beside the rest of ``make signoff``; the script that would
have started it after ``make signoff`` was stopped first, so only one release run was
made.

Synthesis to routing, against route-22
--------------------------------------

The stages up to the routed database were first built in the checkout of route-22
(commit 1c5f864). Since then the route stage runs in two sessions split after
repair_design (46e3738), which is the path that route-22 took when it was resumed, and
the place and route stages write two more reports (11b99a5). release-2 gave route-22's
files byte for byte:

.. code-block:: text

   file                         release-2 and route-22's checkout (md5)
   ===========================  ====================================
   synth.v                      ff3f97c67ff01a6c6774aca34e69747c
   5_place.odb                  86c29d8c0b94a0d37a4d92b5266e29ca
   6_cts.odb                    3ef7936cf6e0c4b06f60f4af0ba6ff9a
   7_route.odb                  5154bfea6af37f3ff4d57c2d7d677baa
   ===========================  ====================================

``7_groute_design.odb``, the database at the split, differs as a file, as it did in
release-1. The route stage's FLW, GRT-0096, RSZ and DRT-0199 lines of both sessions,
taken together, are route-22's (``diff``), less the two RSZ lines of the repair that
route-22's first session had begun after the split when its session ended: all 1,610 clock nets routed ahead of the signals
(FLW-0195), none lost in the three repair rounds (no FLW-0198; setup -4.112, -0.244 and
-0.159 ns slow, hold +0.022, -0.003 and -0.003 ns fast), and 0 router violations after
48 passes of the detailed route. Part one took 22:37 to 23:01 and part two 23:01 to
00:27.

The change stage and sign-off, against eco-13
---------------------------------------------

The change stage of 3dc7349 is that of d92eae5, which eco-13 ran on route-22's database.
Its FLW lines are eco-13's line for line (``diff``), its report ``eco_after.txt``
compares equal, and the change stage's database ``8_eco.odb`` is eco-13's byte for byte
(md5 a840d293fe70041dd86027703986fc2f). The stage ran 00:27 to 03:19, at 14 threads,
against eco-13's 19:00 to 21:19: 155 pads in pass 1 and 27 in pass 2, 108 and 15 detoured
changed nets given their pin box as guide, 3,106 nets routed again, 0 router violations
in every route, antenna nets 320, 17, 7, 5, 5, 11, 5, 4, 4 before each round and at the
end, and on the stage's own extraction setup -0.019 ns slow and hold -0.123 ns fast
(FLW-0168, hold worse after the change).

``make signoff``'s func run (``--record``, SIGNOFF OPEN: 25 checks passed; antenna,
slack, clocks and electrical open, each failure on the pending list) gives eco-13's
figures and items word for word, except the pending rows' own text, and the record it
wrote, ``runs/signoff.csv``, is the file committed from eco-13, unchanged:

.. code-block:: text

   Check                      release-2 (the same in eco-13)
   =========================  ==========================================================
   setup, slow                func and capture +0.123 ns, shift +0.489 ns
   hold                       func fast -0.086 ns (134 of 15,167 endpoints, TNS -4.047 ns,
                              pair 2's write_data_q[62] to its lower bank's A_DIN[62]);
                              shift and capture +0.121 ns fast; slow +0.371 ns
   recovery, removal          pass
   antenna                    4 nets
   electrical, slow           8 slew pins (A_BIST_DIN[38] to [41] of both banks of pair 2,
                              0.628 against 0.595 ns), 1 capacitance pin (pair 2 bank 0
                              A_DOUT[4], 67.9 against 64 fF), in every mode
   clock-pin slew, typical    1 of 6,383 pins, 318.4 ps at registers.s_axil_rdata[0]/CLK
   clock arrival, slow        clk_core 5.161 ns, clk_reg 5.219 ns
   DRC, LVS, routing          clean (DRC 2,286 s), pass, 0 router violations
   power, IR (func)           86.96 mW; VDD 1.066% (12.79 mV)
   cells, cell area           35,717 cells; 870,772 um2 placed
   mutants                    30 of 30 caught (1 others proved equivalent, 1 set aside),
                              control 20 of 20
   =========================  ==========================================================

The shift IR case (``--only power,ir``, SIGNOFF PARTIAL as ``--only`` gives): 66.43 mW,
worst drop 0.927% on VSS, both checks pass.

The own checks of ``make signoff`` on the final netlist, as in eco-13: scan shift 65
passed, four-state reset 24, shift edges 8 (smallest gap 8.912 ns, slow, group 3 to 0),
memory BIST with a faulty bank 38, clock trees 2 (register tree +0.055 ns slow and
-0.054 ns fast against the core trees' mean, limit 0.150 ns); the reset clear arcs fail
at the slow corner (core reset to ``s_axil_rdata`` -1.214 ns, to 393 other registers
-1.374 ns at A_BIST_DIN[54] of pair 7's lower bank; register reset +0.190 ns) and pass
at the fast corner. The hand-off IR reports and the hand-off checks (abstract, 392 pins;
chains, 16 of 395 to 402 flops; timing models at three corners, 696 port figures each,
largest difference 0.0012 ns) pass. ``make signoff`` ended at 04:20 with "sign-off steps
failed: reset-clear" and make's error. The timing models, the early model, the chain
listing, the abstract and the IR report's figures are eco-13's files byte for byte.

The release bars
----------------

``make release NUM_THREADS=14`` (``signoff run --release``) on the same build, 03:30 to
03:46: SIGNOFF FAIL, exit status 1 from the command. Under the release bars the pending
list excuses nothing, so the four open classes failed (antenna, slack, clocks,
electrical), with the same items as the func run; the other 26 checks passed, the
record check among them, and frozen, rebuilt, levels and faults were not applicable.
The block is therefore not signed off, and Release 1.0 is released with these items
open.

What limits the open items
--------------------------

The hold miss sits at pair 2's lower bank, whose clock reaches A_CLK 0.75 ns after its
neighbours at the fast corner. Its subtree hangs from the pad at the channel mouth,
``clock_pad_bank_2_0`` (sg13g2_buf_8 at 996.0, 1,202.0 um), through one link to the
subtree's first buffer at 513.6, 1,217.2 um, in the channel between pair 2's banks (y
1,166.6 to 1,251.2 um). The pins are 497 um apart; the routed link, read from the
final database's DEF, runs east from the pad into the spine to x = 1,413 um, north to
y = 1,329 um, west to x = 991 um and north to 1,456 um, then west on Metal5 over pair
0's lower bank to x = 91 um near the west edge, down to the channel and east along it
to the buffer: 2,832 um (``report_wire_length -detailed_route`` on eco-13's
``final.odb``, which release-2 repeats), and 519 fF on the extraction. The change
stage's first pass found its global route 3,290 um long against a 500 um pin box
(FLW-0169) and gave it the pin box as guide (FLW-0201), and its detailed route then took
538.5 um: in release-2's ``8_eco_pass1.odb`` the link is 538.5 um long, with the same two
cells at the same places. Between that database and the stage's last one, ``8_eco.odb``,
it was routed again to 2,832 um, although neither of its cells changed and it is not
among the second pass's 15 detoured nets; which of the second pass's routes (the change
or one of its three antenna rounds) moved it was not looked at.

The endpoint timed on each pass's own extraction, at the fast corner in func (an own
OpenROAD session on release-2's databases and the stage's SPEF files, read after the
run; ``report_checks -path_delay min`` to A_DIN[62]; the after row gives the stage's
own -0.123 ns of FLW-0163, and the session's whole-design figures, which differ from the
stage's, are not used):

.. code-block:: text

   database, SPEF                pad output load  link buffer delay  A_CLK     hold slack
   ============================  ===============  =================  ========  ==========
   8_eco_pass1.odb, pass1_fast   0.125 pF         0.128 ns           1.381 ns  +0.444 ns
   8_eco.odb, after_fast         0.520 pF         0.747 ns           2.019 ns  -0.123 ns
   ============================  ===============  =================  ========  ==========

So the hold miss comes from a later route of the change stage moving one kept clock net,
not from the first pass's guide. The next attempt at hold is to hold the clock nets
fixed while the change stage routes (as the route stage makes them special around its
repairs), or to route again any clock net that comes out longer than before. Neither has
been run.

The other open items and their figures are as in eco-13 (runs/route-22.rst): four
antenna nets, eight bank pins over the slew limit and one over the capacitance limit,
one register-tree clock pin at 318.4 ps, and the reset clear arcs at the slow corner.
