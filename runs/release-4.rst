release-4: Release 1.1, make signoff and make release from a clean checkout of 6f1ef76
=====================================================================================

The run: a clean clone of commit 6f1ef76, ``build/`` a link to an empty folder, then
``make signoff NUM_THREADS=14`` and ``make release NUM_THREADS=14``, from 2026-12-27
11:48:55 UTC, with no other run on the machine. ``make release`` was started at 16:50,
once ``make signoff``'s func run had ended, beside its remaining steps, as in release-3.
Nothing in the checkout moved during the run: ``git status`` showed no change to a
committed file at its end, ``runs/signoff.csv`` included.

Synthesis to routing
--------------------

.. code-block:: text

   file             release-4 (md5)                    written  the same file of
   ===============  =================================  =======  =====================
   synth.v          ff3f97c67ff01a6c6774aca34e69747c   11:49    release-2, release-3
   5_place.odb      86c29d8c0b94a0d37a4d92b5266e29ca   11:53    release-2, release-3
   6_cts.odb        3ef7936cf6e0c4b06f60f4af0ba6ff9a   12:11    release-2, release-3
   7_route.odb      5154bfea6af37f3ff4d57c2d7d677baa   14:26    release-2, release-3
   8_eco_pass1.odb  90c91c5d5f5cacc4450052b444f7fe63   15:51    release-2, release-3
   8_eco.odb        0eda48712e4c7b573a81825f17519228   16:16    eco-17, release-3
   ===============  =================================  =======  =====================

The route stage kept all 1,610 clock routes (FLW-0195, no FLW-0198). The change stage's
first session (14:26 to 15:51) routed 1,446 nets, and its antenna rounds found 320, 17,
7, 5 and 5 nets. The second session (15:51 to 16:16) routed 564 nets in its first
route, 43 clock nets among them, and after repair gave setup +0.009 ns and hold
+0.349 ns slow, +0.120 ns fast on its own estimate for the new nets (FLW-0159).

The GDS (written 16:17) and the hand-off views repeat release-3's: the netlist, the
abstract, the timing models, the SDCs, the chain listing, the IR reports and drop maps
byte for byte, the SPEF files apart from their ``*DATE`` line, and the GDS apart from
the dates of its library and structure records (an md5 of the file with those dates
cleared is the same for both). The layout picture is ``runs/route.png`` byte for byte.

Sign-off
--------

``make signoff``'s func run (``--record``), 16:20 to 16:50: **SIGNOFF PASS**, 29 checks
passed; frozen, rebuilt, levels, faults and record not applicable; DRC 1,786 s. Every
figure of ``report.json`` is release-3's, the mutant draw too ("30 of 30 caught (1
others proved equivalent, 1 set aside)"), and the record it wrote,
``runs/signoff.csv``, is the committed file, unchanged:

.. code-block:: text

   setup, slow                func and capture +0.142 ns, shift +0.515 ns
   hold                       +0.121 ns fast, +0.365 ns slow, in every mode
   antenna, electrical        pass
   clock-pin slew, typical    worst 120.5 ps; port skew 0.288 ns
   DRC, LVS, routing          clean, pass, 0 router violations
   power, IR (func)           86.89 mW; VDD 1.066% (12.79 mV)

The shift IR case: 66.37 mW, worst drop 0.927% on VSS, power and IR pass (SIGNOFF
PARTIAL, as ``--only`` gives). The own checks on the final netlist, each run by make:
scan shift 65 passed, four-state reset 24, shift edges 8 (smallest gap 8.837 ns slow),
memory BIST with a faulty bank 38, clock trees 2 (register tree +0.072 ns slow,
-0.045 ns fast against the core trees), reset clear arcs met at slow and fast (core
reset to ``s_axil_rdata`` +0.422 ns slow), the hand-off IR reports written, and the
hand-off checks: the abstract (392 pins, 238 north on Metal4, 152 west on Metal3, 12
taps) agrees with the database, 16 chains of 395 to 402 flops match the listing, and
the timing models agree with the block at every corner (696 port checks each, 0 misses,
closest 0.0012 ns of 0.0615 ns allowed at slow). ``make signoff`` ended at 17:02:48
with "sign-off steps all passed".

The release bars
----------------

``make release NUM_THREADS=14`` (``signoff run --release``), 16:50 to 17:02:47:
**SIGNOFF PASS**, 30 checks passed, the record check among them (19 of 19 figures
agree with ``runs/signoff.csv``); frozen, rebuilt, levels and faults not applicable;
exit status 0.

What this run is
----------------

One ``make signoff`` and one ``make release`` at 14 threads from a clean checkout of
one commit into an empty build folder, with nothing moved, every step run by make.
Every database repeats release-3's byte for byte, so eco-17's and release-3's figures
are what commit 6f1ef76 builds. This is Release 1.1. Repetition holds at 14 threads;
no other thread count was run.
