release-3: make signoff and make release from a clean checkout, fast-forwarded once
====================================================================================

The run: a clean clone of commit af65685, ``build/`` a link to an empty folder, then
``make signoff NUM_THREADS=14`` followed by ``make release NUM_THREADS=14``, from
2026-12-27 05:26 UTC, beside eco-16 and eco-17 (both niced). At 08:04:39, 34 seconds after
make had written the change stage's stamp from af65685's ``flow/eco.tcl`` and started
its first session, the checkout was fast-forwarded to c63a1e4 (``git pull --ff-only``). The files that differ between the two commits are the change stage's
second pass (``flow/eco.tcl``: the clock-leaf buffer, which runs in the second pass
only), the reset clear-arc check, the bench, the pending list and records; the first
session had already read ``flow/eco.tcl`` and runs the same commands in both commits,
so the change stage's second session, the views, the sign-off runs and the own checks
run from c63a1e4's files. An earlier start at 393923b was stopped in synthesis, when
af65685 was made.

Synthesis to routing
--------------------

.. code-block:: text

   file          release-3 and release-2 (md5)      written
   ============  =================================  =======
   synth.v       ff3f97c67ff01a6c6774aca34e69747c   05:27
   5_place.odb   86c29d8c0b94a0d37a4d92b5266e29ca   05:31
   6_cts.odb     3ef7936cf6e0c4b06f60f4af0ba6ff9a   05:49
   7_route.odb   5154bfea6af37f3ff4d57c2d7d677baa   08:03
   ============  =================================  =======

The route stage kept all 1,610 clock routes (FLW-0195, no FLW-0198).

The change stage
----------------

.. code-block:: text

   file               release-3                          the same file of
   =================  =================================  ==========================
   8_eco_pass1.odb    90c91c5d5f5cacc4450052b444f7fe63   release-2 (written 09:46)
   8_eco.odb          0eda48712e4c7b573a81825f17519228   eco-17 (written 10:18)
   =================  =================================  ==========================

The first session (08:04 to 09:46) wrote the counts that eco-16 and eco-17 had been
given by hand (1,446 nets routed, antenna nets 320, 17, 7, 5, 5). The second session
(09:46 to 10:18) routed 564 nets in its first route, 43 clock nets among them, and
ended with setup -0.033 ns slow and hold +0.113 ns fast on its own extraction, as
eco-17's. So eco-17's figures are what this clean checkout builds.

Sign-off
--------

``make signoff``'s func run (``--record``), 10:22 to 11:10: **SIGNOFF PASS**, 29 checks
passed; frozen, rebuilt, levels, faults and record not applicable; DRC 2,395 s. Every
figure of ``report.json`` is eco-17's, and the record it wrote, ``runs/signoff.csv``, is
eco-17's file, unchanged; the one difference is the mutant draw, which here reads "30 of
30 caught (1 others proved equivalent, 1 set aside)" as release-2's did, where eco-17's
niced run left mutant 27 unproved:

.. code-block:: text

   setup, slow                func and capture +0.142 ns, shift +0.515 ns
   hold                       +0.121 ns fast, +0.365 ns slow, in every mode
   antenna, electrical        pass
   clock-pin slew, typical    worst 120.5 ps; port skew 0.288 ns
   DRC, LVS, routing          clean, pass, 0 router violations
   power, IR (func)           86.89 mW; VDD 1.066% (12.79 mV)

The shift IR case: 66.37 mW, worst drop 0.927% on VSS, power and IR pass (SIGNOFF
PARTIAL, as ``--only`` gives). The own checks on the final netlist: scan shift 65
passed, four-state reset 24, shift edges 8, memory BIST with a faulty bank 38, clock
trees 2, reset clear arcs met at slow and fast, and the hand-off IR reports written.

``make signoff``'s hand-off check step did not run its checks: its target depends on
the views, and make, reading the stamp of the change stage again, found the checkout's
``flow/eco.tcl`` (c63a1e4's) different from the one that the stamp had hashed
(af65685's), and started the change stage again at 11:16. That run was stopped at 11:25,
in its first session's detailed route, before it had written ``8_eco_pass1.odb``,
``8_eco.odb`` or ``final.odb`` (their dates are 09:46 and 10:18); it had rewritten
``8_eco_placed.odb``, which nothing after the stage reads. ``make signoff`` then ended
with "sign-off steps failed: handoff-checks". The step's three commands were run by
hand on the same build (``scripts/check_lef.py``, ``scripts/check_chains.py``,
``scripts/check_liberty.sh``, as the Makefile gives them) and passed: LEF check passed;
16 chains of 395 to 402 flops match the listing; boundary timing 696 port checks at
each corner, 0 misses, closest 0.0010 ns; liberty check passed at slow, typ and fast.

The release bars
----------------

``make release NUM_THREADS=14`` (``signoff run --release``), started by hand at 11:11
once the func run had ended, beside the own checks: **SIGNOFF PASS**, 30 checks passed,
the record check among them; frozen, rebuilt, levels and faults not applicable; exit
status 0, at 11:31.

What this run is and is not
---------------------------

It is one ``make signoff`` and one ``make release`` at 14 threads from a clean clone into
an empty build folder, and every file that it built repeats another checkout's byte for
byte. It is not one commit's clean checkout from start to end: the checkout moved from
af65685 to c63a1e4 during the change stage's first session, the first session read
af65685's ``flow/eco.tcl`` (the same commands), and the hand-off checks were run by hand
after make's own step had been stopped. A rebuild of one commit from a clean checkout,
with nothing moved, is the next run.
