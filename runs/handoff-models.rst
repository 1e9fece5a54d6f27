Hand-off timing models: the board's load counted twice
======================================================

The Liberty check of the hand-off (``scripts/check_liberty.sh``) compares, port by port,
the worst setup and hold slack of the block (routed database and its SPEF) with that of
the timing model alone, within 5 ps or 1% of the block's arrival. On eco-8's views it
missed at three ports at the slow corner, seven at the typical corner and none at the
fast corner (runs/route-13.rst). This record gives the cause and the fix, measured on
eco-8's database and SPEF in own sessions at one thread.

The miss
--------

Run again on eco-8's views, the check gave the same result at the slow corner:

.. code-block:: text

   miss: s_axil_rdata[25] max slack 11.3296 ns in the block, 11.2685 ns in the model (allowed 0.0606 ns)
   miss: s_axil_rdata[27] max slack 11.3387 ns in the block, 11.2776 ns in the model (allowed 0.0605 ns)
   miss: s_axil_rdata[28] max slack 11.3733 ns in the block, 11.3130 ns in the model (allowed 0.0602 ns)
   boundary timing at slow: 696 port checks compared, 3 misses, closest 0.0612 ns of 0.0605 ns allowed (s_axil_rdata[27] max)

At ``s_axil_rdata[27]`` the block's path arrives at 6.0513 ns with the check's 10 fF load
(``output2337``, an ``sg13g2_buf_1``, drives the port). The model's clock-to-output table
gives 6.1124 ns at its total load of 14.2 fF (the port's own 4.2 fF and the 10 fF), and
6.0514 ns at 4.2 fF, the state in which the model was written, without a load. The table
at no load thus already held the arrival with the load, and the table's slope then added
the load a second time: 61 ps.

Cause
-----

write_timing_model sets the port loads aside while it times the design, so each table
starts from the arrival without a load. The views session reads the constraints first,
and they time the design as they are read (``at_mean_arrival`` places the port delays
at the clocks' mean arrival), with ``set_load 0.010`` already applied. The wire
parasitics reduced for that timing keep the load, and setting the load aside afterwards
does not reduce them again. The driving cells were already skipped in that session for
the same kind of reason.

Fix and result
--------------

Since d240cde the views session skips ``set_load`` as it reads the constraints, as it
skips ``set_driving_cell``; the chip applies its own loads to the model. Written again
for eco-8's database with the same SPEF:

.. code-block:: text

   corner   port checks   misses   closest gap (allowed)
   ======   ===========   ======   ===========================================
   slow     696           0        1.5 ps (55.6 ps), s_axil_arready, hold
   typical  696           0        0.9 ps (36.1 ps), score_tdata[32], setup
   fast     696           0        1.1 ps (23.3 ps), score_tdata[32], hold
   ======   ===========   ======   ===========================================

The check covers the setup and hold slack at every port against the block's at each
corner (hold from the early models, read with ``read_liberty -min``), with no derate,
uncertainty or source latency on either side, at the check's own 10 fF load and ideal
input slews. It does not cover other loads or input slews, which the tables extend to
through the driving cells' own tables.

eco-11's views, the first written with the fix by ``make signoff``, passed the same check
with 0 misses at each corner, the closest gaps 1.0 ps at slow and typical and 1.3 ps at
fast (runs/route-20.rst).
