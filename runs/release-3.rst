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
eco-17's. So eco-17's figures are what this clean checkout builds; the sign-off runs of
release-3 were still going when this was written.
