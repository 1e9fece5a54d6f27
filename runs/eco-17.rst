eco-17: the change stage's second pass with the clock-leaf buffer, and its sign-off
=====================================================================================

The run: a clone of commit 3d53eb4 on a copy of release-2's build folder, as eco-16
(runs/eco-16.rst), ``make signoff NUM_THREADS=14 ECO_RESUME=pass2``: the change stage's
second session on release-2's ``8_eco_pass1.odb``, then the views, the sign-off runs
and the own checks, from 07:10 UTC, niced beside release-3. It adds to eco-16 the
clock-leaf buffer of 3d53eb4, and its checkout carries the reset clear-arc check and the
bench of d35c0f9. The first session's two report files were written from release-2's,
as for eco-16.

While its views were built the checkout was fast-forwarded to c63a1e4, whose only
change to what the run reads is the emptied pending list. ``make signoff``'s func run
had read the old list at its start and failed antenna, slack, electrical and clocks
only on it ("nothing fails under the pending row ...: remove the row"); it was stopped
during its DRC, and the func run was made again by hand on the same build with the
emptied list (``signoff run signoff/tbd_integrator.toml -j 14 --record --out
build/signoff/tbd_integrator-func``). ``make signoff``'s hand-off IR step, which reads
that folder, failed in the meantime and was run again after it (``make handoff-ir``).

The stage
---------

.. code-block:: text

   clock leaf                   registers.s_axil_rdata[0]/CLK at 0.272 ns behind 755 um of leaf
                                wire: sg13g2_buf_8 beside it (FLW-0213); no other pin over 0.200 ns
   pin limits, antenna cells    as eco-16 (fanout5674 and fanout5682 sg13g2_buf_4, A_DOUT[4]
                                buffered; 5 larger cells and 5 diodes, then 1 diode)
   changed and routed           564 nets in the second pass's route, 0 router violations
   antenna nets, all rounds     320, 17, 7, 5, 5, 9, 1, 0, 0
   nets routed, all rounds      2,026
   clock nets routed longer     none (1,610 read)
   own extraction, after        setup -0.033 ns slow (TNS -0.177 ns), hold +0.343 ns slow and
                                +0.113 ns fast; no slew or capacitance violator
   typical clock-pin slew       worst 123.0 ps (lanes.slice[2].datapath.left_q[6]), from an own
                                session with the typical libraries on the stage's nominal SPEF

Sign-off
--------

The func run made again at c63a1e4 (``--record``): **SIGNOFF PASS**, 29 checks passed;
frozen, rebuilt, levels, faults and record not applicable; DRC 1,976 s, niced. Its
record is ``runs/signoff.csv``. Figures (``report.json``), against eco-16:

.. code-block:: text

   Check                      eco-17                                     eco-16
   =========================  =========================================  ======================
   setup, slow                func and capture +0.142 ns, shift +0.515   +0.145, +0.511
   hold                       +0.121 ns fast, +0.365 ns slow, every mode  +0.121, +0.369
   antenna, electrical        pass                                       pass
   clock-pin slew, typical    worst 120.5 ps                             203.06 ps, 1 pin over
   port skew                  0.288 ns (limit 0.5)                       0.241 ns
   clock arrival, slow        clk_core 5.151 ns, clk_reg 5.226 ns        5.153, 5.215
   DRC, LVS, routing          clean, pass, 0 router violations           the same
   power, IR (func)           86.89 mW; VDD 1.066% (12.79 mV)            86.88 mW; 1.066%
   placed cells, cell area    51,405; 870,803 um2                        51,405; 870,785 um2
   =========================  =========================================  ======================

The port skew rose by the clock-leaf buffer in front of ``registers.s_axil_rdata[0]``,
which now takes its clock about 0.05 ns later than the other read data registers.

The shift IR case (``--only power,ir``, SIGNOFF PARTIAL as ``--only`` gives): 66.37 mW,
worst drop 0.927% on VSS, both checks pass. The own checks of ``make signoff`` on the
final netlist: scan shift 65 passed, four-state reset 24, shift edges 8 (smallest gap
8.837 ns, slow, group 3 to 0), memory BIST with a faulty bank 38, clock trees 2 (register
tree +0.072 ns slow and -0.045 ns fast against the core trees' mean, limit 0.150 ns),
reset clear arcs met at slow and fast (core reset to ``s_axil_rdata`` +0.422 ns slow, 16
of 16 banks' BIST inputs left out as runs/reset-clear.rst gives; register reset +0.284 ns);
the hand-off checks pass (abstract 392 pins, 16 chains of 395 to 402 flops, timing models
at three corners), and ``make handoff-ir``, run again after the func run, writes the IR
reports of both cases (func 86.89 mW, VDD 1.066%, 1.332% at 1.25 times; shift 66.37 mW,
VSS 0.927%, 1.159% at 1.25 times).

The mutants check passed with "29 of 30 caught (0 others proved equivalent, 1 set
aside)": the survivor, mutant 27 (bit 0 of a constant inverted in the window check of
``spoke_ctrl.sv``, line 223), is the one that release-2's run proved equivalent, and
``tests/formal/window_mutant.sh`` proves it changes no output. Why this run left it
unproved was not looked into; it ran niced beside two flow runs.

The release bars
----------------

``make release NUM_THREADS=8`` on the same build (``signoff run --release``), 09:13 to
09:32 UTC, niced beside release-3: **SIGNOFF PASS**, 30 checks passed, the record check
among them (against the record that the func run had written); frozen, rebuilt, levels
and faults not applicable. eco-17 is still no release run (see the top of this record).
