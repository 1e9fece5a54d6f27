scan-load: the shift power workload on the placed netlist, and its checks on bad inputs
=======================================================================================

The bench run ``scan_load`` (``tb/tbd_tb.sv``) is the shift IR case's workload. After
the power-up reset it stops ``clk_core`` and ``clk_reg`` low, sets ``test_mode`` and
then ``scan_en`` high, and runs ``clk_test`` at 100 MHz for two loads of 410 edges a
group (3,280 ``clk_test`` cycles). Before each rise, the four ``scan_in`` bits of the
group that takes it get new random bits. It prints the second load as its power window
(``FIGURE window_start_ns 16616.528``, ``FIGURE window_end_ns 33016.528``, 16.4 us). It
fails if ``scan_phase`` does not toggle once every four ``clk_test`` rises on group 0's
edges, or if a score or AXI4-Lite output changes on another group's edge than its own.

On the RTL the port registers hold in this run, so only the ``scan_phase`` check has
something to judge there. On a netlist with the chains, the chains carry the random
bits to the port registers, and the second check judges them too.

The placed netlist
------------------

Netlist: ``write_verilog`` from ``5_place.odb`` of release-5 (md5
86c29d8c0b94a0d37a4d92b5266e29ca, release-4's placed database), built with
Verilator 5 as ``tb/run.sh`` builds the RTL, kit cell models with their specify blocks
removed. ``+test=scan_load``: BENCH PASS in 8 s.

.. code-block:: text

   scan_phase changed 820 times in 3280 clk_test cycles
   score and AXI4-Lite outputs changed in shift 788, 775, 772 and 1601 times for groups 0 to 3
   check two scan loads of random bits, four groups staggered: ok

Bad inputs
----------

The phase counter of ``rtl/test_clocking.sv`` stepped by 2 in place of 1 (a copy of the
RTL outside the checkout, ``tb/run.sh scan_load``): BENCH FAIL.

.. code-block:: text

   ERROR at 33036.5 ns, cycle 18: scan_phase changed 1640 times in 3280 clk_test cycles,
   1639 times not four cycles after the last, 820 times off edges 1, 5, 9 and so on

The placed netlist with the register tree's clock gate enabled by group 2's enable in
place of group 3's (one pin of ``clocks.reg_gate.latch_gate`` moved in the written
netlist): BENCH FAIL.

.. code-block:: text

   ERROR at 33036.5 ns, cycle 18: outputs of group 3 changed 820 times off edges 4, 8, 12 and so on

The run is in the bench list of ``design.json``, so the sign-off command runs it on the
RTL, on the synthesized netlist and on the final netlist, and the mutant runs include it.
