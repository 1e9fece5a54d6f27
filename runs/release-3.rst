release-3: make signoff from a clean checkout, in progress
==========================================================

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

This record is written while the run goes on; it gives what had been reached.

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

The route stage kept all 1,610 clock routes (FLW-0195, no FLW-0198). The change
stage's first session started at 08:04 and routed 1,097 nets in its first detailed
route, as release-2's.
