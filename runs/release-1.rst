release-1: make signoff from a clean checkout of 657a011
=========================================================

The first attempt at the release: a clean clone of commit 657a011, ``build/`` a link to an
empty folder, then ``make signoff NUM_THREADS=14`` and ``make release NUM_THREADS=14``,
on 15 cores with nothing else running. It stopped in the route stage, so it made no
routed database and no sign-off figures.

Synthesis to the clock tree
---------------------------

The same commit's stages up to the clock tree had been built once before, in the
checkout of route-22 (commit 1c5f864, whose flow differs from 657a011 only in the change
stage). release-1 gave the same files, byte for byte:

.. code-block:: text

   file                         release-1 and route-22's checkout (md5)
   ===========================  ====================================
   synth.v                      ff3f97c67ff01a6c6774aca34e69747c
   5_place.odb                  86c29d8c0b94a0d37a4d92b5266e29ca
   6_cts.odb                    3ef7936cf6e0c4b06f60f4af0ba6ff9a
   ===========================  ====================================

and every report of the placement and tree stages (``build/flow/reports/place_*``,
``cts_*``) compared equal with ``cmp``. The logs of the route stage are the same line
for line (the stage's FLW, GRT-0096 and RSZ lines, ``diff``) up to the database after
repair_design, ``7_groute_design.odb``, whose two copies differ as files but write the
same DEF (``write_def`` of each, compared with ``cmp``).

The route stage, straight through in one session
------------------------------------------------

route-22 had been stopped after ``7_groute_design.odb`` when a session ended and was
resumed from it with ``ROUTE_RESUME=design``. release-1 ran the stage in one session, as
make did at 657a011, and from there the two differ:

.. code-block:: text

   step                               route-22 (resumed)         release-1 (one session)
   =================================  =========================  ===============================
   clock routes after repair round 1  1,610 of 1,610 kept        526 lost (FLW-0198)
   round 1 setup, hold fast           -4.112, +0.022 ns          -3.392, +0.022 ns
   clock routes after repair round 2  1,610 kept                 589 lost (FLW-0198)
   round 2 setup, hold fast           -0.244, -0.003 ns          -0.072, +0.010 ns
   round 3                            -0.159, -0.003 ns          stopped in repair_design:
                                                                 RSZ-0074, net5256's global
                                                                 route reaches 7 of its 8 pins
   detailed route                     0 violations, 48 passes    not reached
   =================================  =========================  ===============================

The lost nets include the roots (``clk_reg_root``, ``clk_reg_group``, ``clk_group[3]``),
the reset trees' pad chains and the channel-mouth nets, which the global router then
routes again among the signals: the fault of route-20, whose extraction read hold
-1.140 ns fast against route-22's -0.105 ns. The stage's round
handling ended the rounds on a GRT error only, so RSZ-0074 stopped the stage
(``Error: route.tcl, 229 RSZ-0074``) at 17:57, 72 minutes after the start, and make
signoff with it.

``make release`` then ran on the unfinished build: SIGNOFF FAIL, every check that reads
``final.odb`` in error (``there is no file build/flow/final.odb``). That run is no
release.

What changed
------------

The cause inside the one session was not found: the same steps resumed in a new session
keep every clock route, and the new session's global router starts from the database
alone. The route stage now runs in two sessions, split after repair_design
(``ROUTE_STOP=design``, then ``ROUTE_RESUME=design``, in the Makefile), which is the path
that route-22 took. On release-1's evidence the split path gives route-22's database
(same DEF at the split, the same commands after it, 14 threads), so eco-13, the change
stage on route-22, is also the measure of the next clean run's change stage. The repair
rounds also take RSZ-0074 as they take a GRT error: the rounds end there, and the cells
are legalized and routed again from scratch.

Not run: the route stage with the split, from a clean checkout. The next release run is
that test.
