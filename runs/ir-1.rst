ir-1: power and IR of both cases over their windows, on the route stage's database
==================================================================================

What was run
------------

The flow: a clean clone of ed27ac9 (whose flow, RTL and constraints are those of
6f1ef76 and of the current commit), ``build/`` a link to an empty folder, ``make final
NUM_THREADS=14`` from 2026-12-27 22:17 UTC. Its databases are release-4's byte for byte
as far as it went:

.. code-block:: text

   file             md5                                written  the same file of
   ===============  =================================  =======  ==========================
   synth.v          ff3f97c67ff01a6c6774aca34e69747c   22:18    release-2, -3, -4
   5_place.odb      86c29d8c0b94a0d37a4d92b5266e29ca   22:24    release-2, -3, -4
   6_cts.odb        3ef7936cf6e0c4b06f60f4af0ba6ff9a   22:51    release-2, -3, -4
   7_route.odb      5154bfea6af37f3ff4d57c2d7d677baa   02:15    release-2, -3, -4
   ===============  =================================  =======  ==========================

The route stage took 3 hours 24 minutes (release-4: 2 hours 15 minutes). A CI run and
two Verilator builds shared the machine during the clock tree stage and the first
15 minutes of the route stage, and the rest of the route stage ran alone; why it was
slower was not traced. The change stage started at
02:15 and had not ended when these figures were taken, so there is no final database
of this run.

The sign-off command, from a clean clone of 1b2e959 (the bench with the run
``scan_load``, the ``[power]`` windows and the locked limits file), on a copy of the
route stage's ``final.odb`` (the same file as ``7_route.odb``) and ``synth.v``:

.. code-block:: text

   signoff run signoff/tbd_integrator.toml -j 6 --only power,ir --out build/signoff/ir1-func
   signoff run signoff/tbd_integrator.toml -j 6 -D power_case=shift \
     -D power_workload=test=scan_load --only power,ir --out build/signoff/ir1-shift

Both ran side by side from 02:33 and ended SIGNOFF PARTIAL (``--only``), power and IR
passing; 13 minutes each.

Figures
-------

.. code-block:: text

   case                func                               shift
   run, window         workload, 67,111 to 285,407 ns     scan_load, 16,617 to 33,017 ns
                       (first to last video data beat)    (second load, 410 edges a group)
   clocks              clk_core 8.696 ns, clk_reg         clk_test 10 ns, clk_core and
                       17.392 ns                          clk_reg stopped in the window
   pins annotated      100% of 170,279                    100% of 170,279
   power               99.31 mW                           34.52 mW
     internal          77.40                              22.70
     switching         21.88                              11.80
     clock             24.10                               5.65
     sequential        32.68                              14.44
     combinational     11.76                              10.25
     banks (macro)     30.76                               4.19
   VDD drop            1.154% (13.85 mV) at               0.446% (5.35 mV) at
                       (2,870.86, 1,648.57) um            (2,870.86, 1,648.57) um
   VSS drop            1.063% (12.76 mV) at               0.406% (4.87 mV) at
                       (2,889.96, 699.68) um              (2,889.96, 699.68) um
   limit               1.6% at the case's power           1.6%
   at 1.25 x power     VDD 1.443%, VSS 1.329%             VDD 0.558%, VSS 0.508%
                       (limit 2%)                         (limit 2%)

The 1.25 x figures scale the drop linearly with the load current, as the limits file
does. The command counts activity without cell delays, so glitch power is left out.

Against release-4, which measured the final database over the whole run of each case's
earlier workload: func 86.89 mW and VDD 1.066% over the whole run ``workload``,
priming included; shift 66.37 mW and VSS 0.927% over the whole run ``shift``, which
was functional traffic with 48 ``clk_test`` cycles of shift. Over the window, func
power is 14% above release-4's whole-run figure; shift power is about a third of
func, with the banks' clocks stopped and their power down to 4.19 mW.

What these figures are not
--------------------------

They are measured on the route stage's database, not on the final database: the
change stage adds hold and clock-leaf buffers, larger gates and antenna diodes, whose
power is not in them. They are the sign-off command's figures on that database, and
an estimate for the final one. The func sign-off with ``--record`` and the release run
of the current configuration were not run.
