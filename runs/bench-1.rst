bench-1: two lost-reset faults, the bench checks that catch them, and the bench-level sign-off
==============================================================================================

What was run
------------

On 2026-12-29, in a checkout of commit d696b8c (the bench of this record; the RTL,
constraints and ``design.json`` are b61a89f's files unchanged), with ``build/`` an
empty folder:

1. ``bash tb/run.sh``: all twelve runs pass in 1.5 s.
2. Each fault below, applied to a copy of ``rtl/``, ``tb/`` and ``tests/`` by
   replacing the statement on its line with an empty statement, then
   ``bash tb/run.sh bist reset_core`` in the copy.
3. ``signoff run signoff/tbd_integrator.toml -j 8 --only lock,design,bench,coverage,mutants
   --out build/signoff/bench-1`` (signoff 1.6d), the checks of ``make ci`` that need only
   the sources.
4. ``make synth`` and then ``signoff run signoff/tbd_integrator.toml -j 12 --only gatesim
   --out build/signoff/gatesim-1``.

Not run: the flow past synthesis, so the sign-off command's gate simulation on the
final netlist and every layout check; the own checks on the final netlist.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - fault
     - what it does at the ports
     - the check that catches it
   * - ``rtl/mbist.sv`` line 128, ``compare_q <= '0;`` removed
     - A core reset during an r1 element of March C- leaves the compare pipe
       set. The banks keep their last read word, all ones, through the reset,
       and the compares after the release set every bank's fail bit:
       ``BIST_STATUS`` reads ``0000ffff`` instead of zero.
     - Run ``bist``, group "core reset in each March C- element": six BIST
       requests, each with a core reset in the middle of one element
       (bank address 248 to 262 of 512, found once with a display added to a
       scratch copy of ``mbist.sv``), ``BIST_STATUS`` read as zero 4 and 36
       cycles after the release, then a BIST that passes.
   * - ``rtl/spoke_ctrl.sv`` line 396, ``det_reserved <= '0;`` removed
     - A core reset while bands are in flight keeps their detection credits
       reserved for good, so the detection FIFO fills to fewer than its nine
       places (8 and the output register) before the credits stop the video
       port.
     - Run ``reset_core``, group "core reset at a data beat, ...": after the
       reset at data beat 200 of spoke 5, ``det_tready`` is held low once the
       resumed spoke's data flows, until the video port has been stopped for
       400 cycles, and the detections that then leave back to back must number
       9.

Results of step 2:

.. code-block:: text

   compare_q fault     bist        FAIL   reset_core pass
     ERROR at 336143.9 ns, cycle 38655: read of 0x010: 0000ffff response 0, expected 00000000 (mask ffffffff) response 0
     (four such reads, after the resets in elements 2 and 4)
   det_reserved fault  reset_core  FAIL   bist pass
     after the core reset, 7 detections left back to back after a detection stall (video beat 3690 of 4104, cycle 29646)

Without a fault, ``reset_core`` prints 9 detections (video beat 3771 of 4104, cycle
29808).

With the bench of b61a89f, the same copies passed runs ``bist``, ``reset_core`` and
``reset_both`` (``compare_q`` fault) and ``reset_core``, ``backpressure`` and
``reset_both`` (``det_reserved`` fault). From the power-up reset neither fault shows in
``tb/run.sh``'s build, which starts every variable at zero; both show only after a core
reset that comes while the register is not zero.

Bench-level sign-off (step 3)
-----------------------------

``SIGNOFF PARTIAL`` (``--only``), every check run passed:

.. code-block:: text

   lock         2 of 2 items passed
   design       14 of 14 items passed
   bench        17 of 17 items passed, 39 s
   coverage     lines 99.781 % (913 of 915), branches 99.77 % (434 of 435); not rtl/warp.sv:151-152
   mutants      all: 30 of 30 caught (1 others proved equivalent, 1 set aside)
                control: 20 of 20 caught (1 others proved equivalent)
   figures      bench_lanes=4 bench_spoke_cycles=1047 bench_latency_cycles=11

The draw is release-5's, as the RTL is unchanged. Mutant 27 (``spoke_ctrl.sv:223``),
which release-5 left undecided, was proved equivalent in this run; its proof is close to
the command's time limit, so it may again be undecided in another run.
``tests/formal/window_mutant.sh`` proves it in ``make ci``.

Gate simulation on the synthesized netlist (step 4)
---------------------------------------------------

``make synth`` wrote ``synth.v`` with md5 ff3f97c67ff01a6c6774aca34e69747c, release-5's
file byte for byte. ``signoff run --only gatesim``: all twelve runs pass on it from
three random starts and from all ones (12 items). The item for the final netlist is
an error, because ``build/flow/final.odb`` was not built in this run, and the
check's verdict is therefore FAIL. The final netlist of release-5 was proved equal to
this synthesized netlist by that run's equiv check, but the bench of this record has
not been simulated on it.
