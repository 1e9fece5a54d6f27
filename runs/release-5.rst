release-5: make signoff and make release of b61a89f
====================================================

What was run
------------

A clean clone of commit b61a89f, with ``build/`` a link to a copy of run ir-1's build
folder, then ``make signoff NUM_THREADS=14`` from 2026-12-28 03:37:54 UTC and, once
its func run had ended, ``make release NUM_THREADS=14`` from 08:54 beside its
remaining steps. No other run was on the machine.

Run ir-1's folder was made by ``make final NUM_THREADS=14`` in a clean clone of
ed27ac9 into an empty folder, and it held every stage up to the route stage. The
flow, RTL, constraints and stage scripts of ed27ac9 and b61a89f are the same files:
between the two commits only the bench, the sign-off configuration (with the shift
case's line in the Makefile), the records and the documents changed. Each stage's content stamp (the hash of its scripts, its input
database and its settings) agreed, so ``make`` started at the change stage. The stages
that it took over are release-4's byte for byte:

.. code-block:: text

   file             md5                                written           the same file of
   ===============  =================================  ================  ==============
   synth.v          ff3f97c67ff01a6c6774aca34e69747c   ir-1, 12-27 22:18  release-2, -3, -4
   5_place.odb      86c29d8c0b94a0d37a4d92b5266e29ca   ir-1, 12-27 22:24  release-2, -3, -4
   6_cts.odb        3ef7936cf6e0c4b06f60f4af0ba6ff9a   ir-1, 12-27 22:51  release-2, -3, -4
   7_route.odb      5154bfea6af37f3ff4d57c2d7d677baa   ir-1, 12-28 02:15  release-2, -3, -4
   8_eco_pass1.odb  90c91c5d5f5cacc4450052b444f7fe63   06:38              release-2, -3, -4
   8_eco.odb        0eda48712e4c7b573a81825f17519228   07:39              eco-17, release-3, -4
   ===============  =================================  ================  ==============

The change stage's first session (03:37 to 06:38) routed 1,097 nets, and its antenna
rounds found 320, 17, 7, 5 and 5 nets. Its first detailed route took 1 hour 21 minutes,
most of it one worker on one tile of the sixth iteration. The second session (06:38 to
07:39) routed 564 nets and after repair gave setup +0.009 ns and hold +0.349 ns slow,
+0.120 ns fast on its own estimate for the new nets (FLW-0159). The stage took 4 hours
against release-4's 1 hour 50 minutes, with the same results; the route stage of ir-1
was slow in the same way (3 hours 24 minutes against 2 hours 15 minutes). Why the
machine ran slower than in release-4 was not traced. The GDS was written at 07:40.

Sign-off
--------

``make signoff``'s func run (``--record``), 07:46 to 08:54: **SIGNOFF PASS**, 29 checks
passed; frozen, rebuilt, levels, faults and record not applicable; DRC 4,104 s (release-4:
1,786 s). Every timing, routing, electrical and clock figure is release-4's:

.. code-block:: text

   setup, slow                func and capture +0.142 ns, shift +0.515 ns
   hold                       +0.121 ns fast, +0.365 ns slow, in every mode
   antenna, electrical        pass (0 antenna nets)
   clock-pin slew, typical    worst 120.5 ps; port skew 0.288 ns
   DRC, LVS, routing          clean, pass, 0 router violations
   size                       35,707 cells (at most 46,500), buffers and ties aside
   mutants                    control 20 of 20 caught (1 others proved equivalent);
                              all "29 of 30 caught (0 others proved equivalent,
                              1 set aside)", survivor 27

The record that it wrote, ``runs/signoff.csv``, differs from release-4's in
``power_mw`` (100.162 against 86.8886) and in two new figures, ``bench_window_start_ns``
(67111.4) and ``bench_window_end_ns`` (285407), the func window's ends.

Mutant 27 inverts bit 0 of a constant in the window check of ``spoke_ctrl.sv``
(line 223). Release-4's draw counted it as proved equivalent; this run's did not prove
it and lists it as the survivor. ``tests/formal/window_mutant.sh``, in ``make ci``,
proves that it changes no output.

Power and IR, on the final database (``final.odb`` = ``8_eco.odb``):

.. code-block:: text

   case                func                               shift
   run, window         workload, 67,111 to 285,407 ns     scan_load, 16,617 to 33,017 ns
   pins annotated      100% of 172,334                    100% of 172,334
   power               100.16 mW                          34.88 mW
     internal          78.01                              22.97
     switching         22.13                              11.89
     clock             24.80                               5.84
     sequential        32.68                              14.43
     combinational     11.91                              10.42
     banks (macro)     30.76                               4.19
   VDD drop            1.154% (13.85 mV) at               0.444% (5.33 mV) at
                       (2,870.86, 1,648.57) um            (2,870.86, 1,648.57) um
   VSS drop            1.067% (12.80 mV) at               0.407% (4.89 mV) at
                       (2,889.96, 699.68) um              (2,889.96, 699.68) um
   limit               1.6% at the case's power           1.6%
   at 1.25 x power     VDD 1.443%, VSS 1.333%             VDD 0.556%, VSS 0.509%
                       (limit 2%)                         (limit 2%)

The shift IR case (``-D power_case=shift -D power_workload=test=scan_load --only
power,ir``), 08:54 to 09:04: power and IR pass (SIGNOFF PARTIAL, as ``--only`` gives).
Against run ir-1 on the route stage's database, the change stage's cells add 0.85 mW
in func (99.31 mW there) and 0.36 mW in shift (34.52 mW); the worst drops move by at
most 0.004 percentage points.

The own checks on the final netlist, each run by make: scan shift 65 passed, four-state
reset 24, shift edges 8 (smallest gap 8.837 ns slow), memory BIST with a faulty bank 38,
clock trees 2 (register tree +0.072 ns slow, -0.045 ns fast against the core trees),
reset clear arcs met at slow and fast (core reset to ``s_axil_rdata`` +0.422 ns slow).
The hand-off IR reports and drop maps were written from the two runs above (both on the
database of sha256 e3827a35bd47a615...). Of the hand-off checks, the abstract check and
the chain check passed; the timing models agreed with the block at every corner (696 port
checks each, 0 misses, closest 0.0012 ns of 0.0615 ns allowed at slow). ``make signoff``
ended at 09:20 with "sign-off steps all passed".

The release bars
----------------

``make release NUM_THREADS=14`` (``signoff run --release``) ran from 08:54:29 to
09:22:03, beside the last steps of ``make signoff``, on the same build and with the
``runs/signoff.csv`` that the func run had written: **SIGNOFF PASS** under the release
bars, 30 checks passed (the record check among them, 21 of 21 figures within their
bounds); frozen, rebuilt, levels and faults not applicable; nothing left unrun. Every
figure that it reports other than the RTL simulation's run time equals the func run's, power and IR included (100.16 mW; VDD
1.154%, VSS 1.067%). Its DRC took 1,651 s and its LVS 1,607 s, both clean. Its DRC notes
say that the kit's extra rules were not run, for a release of over 10,000 cells, and that
density was not checked. The mutants check drew the same set as the func run, with the
same survivor (mutant 27).

The release report hashes 31 inputs: the RTL, the three mode constraints, the bench,
``design.json``, the netlist, ``final.odb`` (sha256 e3827a35bd47a615...) and
``final.gds`` (4a4ff75613e80cc7...). The checked-in files among them are unchanged from
03a3600 to the commit that carries this text. This build is Release 1.2.

What this run is
----------------

One ``make signoff`` and one ``make release`` at 14 threads from a clean checkout of b61a89f, of which the
stages from synthesis to routing were run in another clean
checkout with the same flow files and taken over by their content stamps. Every
database is release-4's byte for byte, so every figure that does not rest on the
power workloads repeats release-4's; the power and IR figures are those of the
current workloads on the final database. Repetition holds at 14 threads; no other
thread count was run.
