First placements
================

place-1
-------

Global placement ended at its first iteration, and detailed placement had
not finished after 12 minutes::

    [INFO GPL-1003] Available Free Area         -2129978.5920
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.

The halo of each bank had been created with the bank's coordinates, while
``dbBox_create`` on an instance takes the margins left, bottom, right and
top. Every bank therefore claimed most of the die. The floorplan now gives
the margins (6 um, and 4 um on the pin edge), and the pair pitch is rounded
to whole rows so that back-to-back banks keep at least 12 um.

place-2
-------

With the halos fixed, placement finished, with no timing repair. The worst
path ran from a bank-pair mask register through the pair's byte compare, the
column OR and the column compare into the lane input register::

    ring.pair[7].channel.bank[0].mask_read[0] ... fanout 80 through four buf_1
    ring.merge.reduced_word[50]/D   slack -3.421

The mask register drove every byte of both banks ahead of the comparator, so
its buffer tree (2.3 ns) sat in series with the compare. The pair now
compares the raw read bytes and the masks select the result afterwards,
which leaves only the final select behind the mask tree. Placement also got
a setup repair pass (``repair_timing -setup``) after legalization.

place-3
-------

At 4 lanes with the new pair logic, the read-register to lane-input path
(B1) is the worst path at the slow corner::

    Startpoint: ring.pair[7].channel.bank[1].read_data_q[33]
    Endpoint: ring.merge.reduced_word[35]
    0.014   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - WNS, slow, ideal clocks
     - -3.421 ns
     - +0.014 ns
   * - TNS
     - -146.8 ns
     - 0.0 ns
   * - WNS before setup repair
     - n/a
     - -2.038 ns
   * - core
     - 2,914.6 x 1,942.9 um
     - 2,897.3 x 1,931.6 um

The two changes were made together, so their shares of the gain are not
separated. Clocks are ideal, wires are estimated from placement, and hold is
not judged here.
