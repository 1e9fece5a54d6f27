Reset clear arcs on release-2's layout
======================================

Release-2 (runs/release-2.rst) left the own reset clear-arc check failing at the slow
corner: from the core reset's synchronizer, -1.214 ns to ``s_axil_rdata`` and -1.374 ns
to "393 other registers" at A_BIST_DIN[54] of pair 7's lower bank. The check,
``scripts/reset_clear_timing.tcl``, times the clear arcs from each synchronizer to the
read data and to every register outside the synchronizer's own reset, the 16 banks
among them, since sign-off times a reset at the reset pins only.

What misses
-----------

An own session on release-2's ``final.odb`` and its slow view SPEF, with the check's
procedures and ``find_timing_paths -slack_max 0 -endpoint_path_count 1`` to the other
registers' inputs, found 52 endpoints below zero:

=============================================  =========  ===================================
endpoint                                       count      worst slack (ns)
=============================================  =========  ===================================
bank ``A_BIST_DIN`` pins                       45         -1.374 (pair 7, lower bank, bit 54)
``registers.s_axil_rdata`` bits, D pin         7          -1.214 (bit 4); bits 5, 6, 8, 15,
                                                          10 and 0 from -0.971 to -0.043
=============================================  =========  ===================================

The bank paths start at the synchronizer, whose clock is padded to the core trees'
arrival (about 5.2 ns), run 3 ns down the reset tree to a BIST register of the bank
pair, through its clear arc and the BIST data fan-out, and end at ``A_BIST_DIN``, which
the bank clock tree reaches 2.4 ns after the edge: 2.8 ns earlier than the core trees.
The ``s_axil_rdata`` paths run through ``control.fail_hidden``'s clear arc into the
register file's read data.

Why those paths may stay untimed, and what stays timed
------------------------------------------------------

- ``s_axil_rdata``: while the core reset net is low, ``core_ready`` is low, since
  ``spoke_ctrl.sv`` gates it with the net itself (``core_ready = ready_q && rst_n``),
  an ordinary path from the synchronizer that sign-off times and this check times too.
  A read of a core-domain word then waits (``read_go`` needs ``core_ready``), and a read
  of a register-domain word loads a word that no core register drives. So the cleared
  core registers cannot change what ``s_axil_rdata`` captures at the first ``clk_reg``
  edge after the net falls.
- Banks: a bank takes its BIST inputs only while ``A_BIST_EN`` is 1; the kit's model
  (``RM_IHPSG13_1P_core_behavioral_bm_bist.v``) selects address, data, mask, enables
  and clock by it. ``A_BIST_EN`` comes from ``bist_enable_q`` of the bank pair, which the
  core reset clears to 0, and its own clear arc stays timed, so at the bank's first edge
  after the reset ``A_BIST_EN`` is 0 and the other BIST inputs are not used.

The check now leaves out, for setup only and for the core reset only, the paths from
the synchronizer through a cleared register's output into the ``s_axil_rdata`` registers,
and into each bank's BIST inputs other than ``A_BIST_EN`` and ``A_BIST_CLK``, where the
bank's ``A_BIST_EN`` traces through buffers and delay cells to an ``sg13g2_dfrbpq`` or
``sg13g2_sdfrbpq`` register that this reset clears; a bank that does not trace so keeps
every pin. Hold stays timed on every path, since a hold check's capture edge is the one
that launches the reset. The path through ``core_ready`` to ``s_axil_rdata`` stays timed,
and a target left with no path fails the check as before.

The bench's axil run checks the first ground: no read of a core-domain word completes at
a ``clk_reg`` edge at which the core reset net is low (the bench's own model of the
synchronizer), with reads of ``SPOKE_COUNT`` started at eight offsets of one core cycle
to a core reset, both clock phases among them. With ``core_ready = ready_q`` in
``spoke_ctrl.sv`` (a copy of the RTL, not committed) the run fails with two errors, at the
two offsets whose ``clk_reg`` edge meets the net's fall; with the RTL as it is, all
eleven bench runs pass.

Results
-------

``scripts/reset_clear_timing.tcl`` of this commit on release-2's ``final.odb`` with the
views' SPEF at each corner (the files ``make signoff`` read):

.. code-block:: text

   slow corner
   core_reset.stages.stage1: clear arcs into s_axil_rdata left out (setup); banks whose BIST inputs other than A_BIST_EN are left out (setup): 16 of 16
   core_reset.stages.stage1   s_axil_rdata             setup    0.384  registers.s_axil_rdata[6]$_DFFE_PN0P_/D
   core_reset.stages.stage1   s_axil_rdata             hold     2.886  registers.s_axil_rdata[18]$_DFFE_PN0P_/D
   core_reset.stages.stage1   393 other registers      setup    0.384  registers.s_axil_rdata[6]$_DFFE_PN0P_/D
   core_reset.stages.stage1   393 other registers      hold     2.146  control.ready_q$_DFF_P_/D
   reg_reset.stages.stage1    s_axil_rdata             setup    0.190  registers.s_axil_rdata[4]$_DFFE_PN0P_/D
   reg_reset.stages.stage1    s_axil_rdata             hold     1.401  registers.s_axil_rdata[19]$_DFFE_PN0P_/RESET_B
   reg_reset.stages.stage1    6030 other registers     setup    1.728  control.slot_llr[334]$_DFFE_PN0P_/D
   reg_reset.stages.stage1    6030 other registers     hold     2.839  control.slot_llr[73]$_DFFE_PN0P_/D
   fast corner: every figure positive (core reset to s_axil_rdata setup +4.845 ns)
   reset through clear arcs met at: slow fast

With ``SELF_TEST=1`` (the registers behind ``A_BIST_EN`` taken as not cleared, so that
no bank is left out) the same database fails at the slow corner, -1.374 ns at
A_BIST_DIN[54] of pair 7's lower bank, exit status 1. On the clock-tree database
(``6_cts.odb``, placement estimate) both modes pass, since the bank paths meet there, so
the self-test is not part of ``make self-tests``, which runs on that database.

Not run: the check in shift and capture (test mode drives the reset nets from the
ports); a proof over the netlist of the ``s_axil_rdata`` argument (the bench run is its
support); the kit's model is read, not its silicon datasheet.
