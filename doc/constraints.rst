Timing constraints
==================

The block is timed in three modes, func, shift and capture, each with its own
SDC in ``constraints/``. The three files source ``constraints/common.tcl``
for the board drivers, the output loads, the on-chip variation and the
switch to propagated clocks once ``clock_tree_built`` is set. Port budgets
are written through ``at_mean_arrival`` of the installed sign-off, so they
count from the clock edge before the tree and from the mean clock arrival at
the registers after it. Every file can be read more than once in a session,
before and after the tree, and names only ports and leaf pins, so it serves
the flow and the flat sign-off reading alike.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 14 12 14

   * - clock
     - defined on
     - period
     - rising edge
     - uncertainty, setup and hold
     - modes
   * - ``clk_core``
     - port ``clk_core``
     - 8.695 ns
     - 0 ns
     - 0.261, 0.050 ns
     - func, capture
   * - ``clk_reg``
     - port ``clk_reg``
     - 17.39 ns
     - 0 ns
     - 0.522, 0.050 ns
     - func, capture
   * - ``clk_test``
     - port ``clk_test``
     - 10.0 ns
     - 0 ns
     - 0.300, 0.050 ns
     - shift
   * - ``clk_shift0`` to ``clk_shift3``
     - output of the group gate of group g, for group 3 also the output of
       the register-domain gate
     - 40 ns
     - 10g ns
     - 1.200, 0.050 ns
     - shift

``clk_reg`` rises with every second ``clk_core`` edge. The 150 ps by which
the two may differ at the pins, in either order, is modeled as source
latency on ``clk_reg`` of -0.15 ns early and +0.15 ns late, so setup and hold
are timed at both extremes in both directions. Clock reconvergence
pessimism removal takes the spread out again on paths inside ``clk_reg``.
It does not do so between an input delay's reference pin and the capturing
register, so the AXI4-Lite ports carry 0.3 ns of pessimism in setup and in
hold.

In func and capture both clocks are defined on their ports and reach the
registers through the root muxes and the clock gates, which case analysis
fixes. No generated clock is needed there. In shift the group clocks are
generated clocks of ``clk_test`` with edges 2g + 1, 2g + 2 and 2g + 9, that
is one pulse in four. They sit on the gate outputs behind the core root mux,
because two generated clocks on one mux pin stop the tree builder. The
gates (``sg13g2_lgcp_1``) have no timing arc from their enable, so the
latency of each group clock is traced from ``clk_test`` through the mux and
the gate's clock pin only, and no combinational generated clock is needed.
The gates are found by instance name and cell (``*group?g?.gate.*`` and
``*reg_gate.*``, cells ``sg13g2_*lgcp_*``), and the shift SDC stops with an
error unless each pattern matches exactly one gate. The flow must therefore
keep these instance names and leave the gates as clock-gate cells.

No maximum transition is set on clock paths
(``set_max_transition -clock_path``), so clock slew is held to the Liberty
limits and to the sign-off bound at the registers' clock pins.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 34 28

   * - mode
     - ``test_mode``
     - ``scan_en``
     - further case analysis
     - clocks
   * - func
     - 0
     - 0
     - ``clk_test`` and ``scan_in`` at 0
     - ``clk_core``, ``clk_reg``
   * - shift
     - 1
     - 1
     - ``clk_core`` and ``clk_reg`` at 0
     - ``clk_test``, ``clk_shift0`` to ``clk_shift3``
   * - capture
     - 1
     - 0
     - ``clk_test`` and ``scan_in`` at 0
     - ``clk_core``, ``clk_reg``

``test_mode`` and ``scan_en`` are constant within each mode, so the mode
changes themselves are not timed. The rule under Scan test in
:doc:`integration`, which keeps every clock low while ``scan_en`` changes
and for 20 ns after, covers them. The phase counter is clocked by the core
root mux, so it runs on ``clk_core`` in func and capture and on ``clk_test``
in shift.

While ``test_mode`` is high the bank gate is off, so the banks hold their
outputs. The 1,024 read-register inputs, which only the banks drive, then
have no arrival in shift and capture, and ``check_setup`` lists them as
unconstrained endpoints in those two modes. They are timed in func.

Port budgets
------------

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every
output drives 10 fF. Cell and net delays are derated by 0.95 early and 1.05
late.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 12 12

   * - ports
     - modes
     - clock
     - max
     - min
   * - ``video_*``, ``refill_*``, ``score_*``, ``det_*``
     - func, capture
     - ``clk_core``
     - 3.5 ns
     - 0 ns
   * - ``s_axil_*``
     - func, capture
     - ``clk_reg``
     - 8.7 ns
     - 0 ns
   * - ``scan_in[c]``, ``scan_out[c]``
     - shift
     - ``clk_shift`` of group c / 4
     - 16 ns
     - 0 ns
   * - ``scan_phase``
     - shift
     - ``clk_shift0``
     - 16 ns
     - 0 ns

Scan ports
----------

Chain c belongs to group c / 4, so ``scan_in[c]`` and ``scan_out[c]`` are
timed on that group's clock and the stitching must keep that assignment.
``scan_phase`` is launched by group 0 and is timed on ``clk_shift0``. Before
the chains are stitched ``scan_in`` drives nothing and ``scan_out`` is tied
low, so these budgets bind only on the scan-inserted netlist.

Paths between groups are timed as ordinary paths between related clocks.
Depending on the order of the two groups, setup has 10 to 30 ns and hold
has 30 to 10 ns, so the tightest of either is 10 ns. No chain crosses groups,
so only functional paths join them, and ``scan_en`` deselects those at every
flop. Where a group-3 chain passes from the register tree to the core tree,
both ends are on ``clk_shift3`` and the lockup latch is timed as a latch.

In func and capture ``scan_in`` reaches only scan data pins, which
``scan_en`` deselects, so it is held at 0 by case analysis. ``scan_out`` and
``scan_phase`` are bounded there like asynchronous outputs.

Exceptions
----------

There are no false paths between clocks, no multicycle paths and no clock
groups. Each bounded port below gets a ``set_max_delay -ignore_clock_latency``
of one period of the fastest clock of its mode, and its hold or removal
check is cut. A port delay of 0 ns on the mode's clock goes with each bound,
only so that the timer sees a clocked arrival.

.. list-table::
   :header-rows: 1
   :widths: 32 16 12 40

   * - ports
     - modes
     - bound
     - reason
   * - ``rst_core_n``, ``rst_reg_n``
     - func
     - 8.695 ns
     - asynchronous board inputs into the first stages of the two-stage
       synchronizers
   * - ``rst_core_n``, ``rst_reg_n``
     - capture
     - 8.695 ns
     - in test mode the ports drive the reset nets directly, past the
       synchronizers
   * - ``rst_core_n``, ``rst_reg_n``
     - shift
     - 10.0 ns
     - as in capture
   * - ``scan_out``, ``scan_phase``
     - func, capture
     - 8.695 ns
     - read by the tester in shift only
   * - stream and AXI4-Lite ports
     - shift
     - 10.0 ns
     - no traffic in shift

The case analysis on ``clk_test`` in func and capture, and on ``clk_core``
and ``clk_reg`` in shift, changes no timing, because the root muxes
deselect those clocks. It keeps the idle clock ports out of the port checks.

The timer does not follow reset-to-output arcs. The path from one domain's
synchronized reset through its flops into the other domain is therefore not
timed by these constraints.
