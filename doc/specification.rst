Specification
=============

The ``tbd_integrator`` block updates the track-before-detect score map of a
marine radar one spoke at a time. For each range cell of a new spoke it takes
the largest of last scan's scores over a 3x3 azimuth-by-range neighborhood,
at the position to which the own ship's motion since the last scan maps the
cell. It decays that maximum, adds the log-likelihood of the cell's amplitude
and saturates the sum to eight bits. Last scan's scores stream in from
external memory into a ring buffer of sixteen SRAM banks, and the updated
scores and the range-peak detections stream out.

The block is one flat level in IHP SG13G2, built from the kit's standard
cells and sixteen ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. It has no
hardened partitions, so sign-off timing is flat timing. Ports, stream formats
and registers are specified in :doc:`interface`, and what the chip must
provide is given in :doc:`integration`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - unit
     - modules
     - function
   * - ring buffer and bank mux
     - ``ring_buffer``, ``bank_pair``, ``sram_bank``, ``bank_merge``
     - banks and their azimuth tags, read registers at the macro pins,
       refill writes, masked byte-wise maximum over the window banks
   * - lanes
     - ``lane_array``, ``lane``, ``llr_table``
     - range alignment, 3-cell range maximum, decay, shared 32-entry
       likelihood table, saturation
   * - warp
     - ``warp``, ``reciprocal_table``
     - iterative sine and cosine per spoke, range shift, azimuth shift per
       64-cell band
   * - streams
     - ``video_in``, ``refill_in``, ``score_out``, ``det_out``,
       ``peak_detect``
     - AXI4-Stream ports, header decode, FIFOs, range-peak detection
   * - registers and control
     - ``axil_regs``, ``spoke_ctrl``, ``mbist``, ``test_clocking``,
       ``reset_sync``
     - AXI4-Lite register file, spoke sequencing, memory BIST, test
       clocking, resets

The parameter ``LANES`` sets the number of lanes and moves the cell count
more than anything else. Each lane handles one 8-bit range cell of a 64-bit
word, so only 8 and 4 can be built, and any other value stops elaboration.
At 4 lanes a word takes two cycles. The default is 8, and the first synthesis
reports the cell count at both settings so that the one nearer 31,000 cells
can be chosen. SRAMs, clock gates, clock muxes and synchronizers are
instantiated only through the wrappers ``sram_bank``, ``clock_gate``,
``clock_mux`` and ``sync_cell``, and no other module instantiates a kit cell.

Quantities
----------

A scan has 4,096 spokes, and a spoke's 12-bit azimuth code is its number in
the scan. A spoke has 4,096 range cells, numbered from the antenna outward,
and a 64-bit word holds eight of them. Range cells 64B to 64B + 63 form band
B (0 to 63).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - code
     - unit
   * - azimuth θ, heading ψ
     - 12-bit unsigned
     - 1/4096 turn, both clockwise from north
   * - displacement d since the last scan
     - 12-bit unsigned, Q8.4
     - range cell
   * - range shift dr
     - 10-bit signed, -256 to 256
     - range cell
   * - azimuth shift da of a band
     - 4-bit signed, -6 to 6
     - spoke
   * - amplitude
     - 8-bit unsigned
     -
   * - score
     - 8-bit unsigned
     -
   * - log-likelihood entry
     - 8-bit two's complement
     - score
   * - decay
     - 8-bit unsigned
     - 1/256

Data flow
---------

A video spoke is a header beat followed by 512 data beats. The header gives
θ, ψ and d. From them the warp unit computes one range shift dr for the
whole spoke and one azimuth shift da for each of the 64 bands. Meanwhile the
spoke waits until the ring buffer holds the 15 previous-scan spokes θ - 7 to
θ + 7 that its window needs.

Each data beat then causes one read of one word address from all 15 window
banks. The bank mux reduces the 15 words to byte-wise maxima under bank masks
formed from da, and the lanes align the reduced words by dr, take the range
maximum over three adjacent cells, decay it, add the likelihood and saturate.
The resulting score beat leaves on the score stream, and the range-peak
detector emits at most one detection for each band of the spoke.

The sixteenth bank, outside the window, is refilled with previous-scan spoke
θ + 8 while spoke θ is read, so the window slides by one spoke per spoke.

Arithmetic
----------

All arithmetic is integer and bit exact. ``>>>`` is an arithmetic shift to
the right (rounding toward minus infinity), ``>>`` a logical one, and
``clamp(x, lo, hi)`` limits x to the closed range.

Geometry
^^^^^^^^

The ship has moved by d along heading ψ since the last scan. A target now at
range r and azimuth θ therefore lay at the present position plus d along ψ,
seen from where the ship was then. To first order in d/r its range was
r + d cos(θ - ψ) and its azimuth was θ - d sin(θ - ψ) / r, in radians. The
range shift is therefore dr = d cos(θ - ψ) and the azimuth shift
-d sin(θ - ψ) / r. The sign does not depend on whether angles are counted
clockwise or counterclockwise, as long as azimuth and heading use the same
sense.

As an example, take ψ = 0, d = 5 range cells and a cell at θ = 1024 (east)
and r = 1600. The target lay 1600 cells east and 5 north of the ship's old
position, so its old azimuth was 1024 - 5 / 1600 x 4096 / 2π = 1022, its old
range 1600, and the block must give dr = 0 and da = -2 for band 25.

Warp
^^^^

The warp unit runs once per spoke, from the values of its header:

1. ``phi = (theta - psi) mod 4096``.
2. ``q = ((phi + 512) mod 4096) >> 10`` and
   ``alpha = ((phi + 512) mod 1024) - 512``, so alpha lies in -512 to 511.
3. ``D = d << 6``, the displacement in units of 2^-10 range cell
   (D < 2^18). The pre-rotation by q quarter turns gives the start vector
   (x, y) = (D, 0), (0, D), (-D, 0) or (0, -D) for q = 0, 1, 2 or 3.
4. ``z = alpha * 16``, the remaining angle in units of 2π/65536.
5. Twelve CORDIC iterations, i = 0 to 11, one per clock cycle. If z >= 0,
   then ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)`` and
   ``z' = z - A[i]``. Otherwise ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)`` and ``z' = z + A[i]``. x and y are 21-bit signed.
   The angle table A[i] = round(atan(2^-i) x 65536 / 2π) is 8192, 4836,
   2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
6. Gain compensation, with 39797 = round(65536 / K) and
   K = 1.646760 the gain of twelve iterations:
   ``c = (x * 39797 + 32768) >>> 16`` and
   ``s = (y * 39797 + 32768) >>> 16``, both in units of 2^-10 range cell.
7. Range shift ``dr = (c + 512) >>> 10``, which lies in -256 to 256.
8. ``s4 = (s + 32) >>> 6``, 13-bit signed, in units of 2^-4 range cell.
9. Reciprocal table, one entry per band b = 0 to 63:
   ``R[b] = floor(2048 * 4096 / (2π * (64 * b + 32)) + 0.5)``, the scaled
   reciprocal of the band's centre range. R[0] = 41722 and R[63] = 329. The
   RTL module ``reciprocal_table`` is generated from this formula by
   ``model/gen_tables.py``.
10. Azimuth shift of band b:
    ``da[b] = clamp((-s4 * R[b] + 16384) >>> 15, -6, 6)``. The bands are
    computed one per clock cycle, from band 0 upward, with one multiplier.

For the example above, the warp gives dr = 0, s4 = 80, R[25] = 818 and
da[25] = -2.

Cell update
^^^^^^^^^^^

Old[u][x] is the score of range cell x in previous-scan spoke u, as delivered
by the refill stream. For new spoke θ and range cell r (0 to 4,095):

1. ``p = r + dr``, the compensated centre range in the last scan.
2. ``bc = clamp(floor(p / 64), 0, 63)`` and ``a = da[bc]``.
3. V(x) is the maximum of Old[u][x] over the spokes
   u = θ + a - 1, θ + a and θ + a + 1 (modulo 4096), and V(x) = 0 for
   x < 0 or x > 4095.
4. ``m = max(V(p - 1), V(p), V(p + 1))``.
5. ``dm = (m * decay) >> 8``.
6. ``l = LLR[amplitude >> 3]``, a signed entry of the 32-entry table.
7. ``score = clamp(dm + l, 0, 255)``.

A cell's band is the band of its compensated range p, and all three
neighbors are taken under that band's azimuth shift, also where p - 1 or
p + 1 lies in the next band (band-edge rule). A neighbor outside 0 to 4,095
reads as zero even when the centre is inside, and a centre outside that
range still takes its in-range neighbor, so at dr = -1 cell 0 takes V(0)
(range-end rule).

Detection
^^^^^^^^^

For each band B of a new spoke (range cells 64B to 64B + 63, beats 8B to
8B + 7) the peak is the highest score, and the lowest range cell wins a tie.
When the peak is at least ``THRESHOLD``, the band gives one detection with
the spoke's azimuth θ, the peak's range cell and its score. A spoke gives at
most 64 detections, at most one per eight beats, in band order.

Ring buffer
-----------

Banks and tags
^^^^^^^^^^^^^^

Each bank is a 512 x 64 single-port SRAM and holds one previous-scan spoke,
word w holding the old scores of range cells 8w to 8w + 7. The bank of spoke
u is u mod 16. Each bank keeps a tag of a valid bit and a 12-bit azimuth. A
refill header for azimuth u sets the tag of bank u mod 16 to invalid with
azimuth u, and the tag becomes valid once the spoke's 512th data word has
been written. A bank therefore never counts as holding part of a spoke.

Window and lock
^^^^^^^^^^^^^^^

The window of video spoke θ is previous-scan spokes θ - 7 to θ + 7 (modulo
4096), held in 15 banks, and bank (θ + 8) mod 16 lies outside it. A spoke
starts, and issues its first reads, only when all 15 window banks hold valid
tags with the right azimuths.

Until a spoke starts, refill may write any bank. From the cycle in which a
spoke starts until 3 cycles after its last read request, the refill unit
writes no word into a bank that lies in that spoke's window. A header for
such a bank waits in the refill input register, with ``refill_tready`` low,
until the lock ends. Refill writes and window reads therefore never meet on
one bank, and the ring buffer needs no arbitration. With the refill source
leading, the refill of spoke θ + 8 runs while spoke θ is read.

After a core reset and at the end of memory BIST, every tag is invalid and
both stream inputs drop beats up to their next header beat. The order in
which the refill source must then restart is given in :doc:`integration`.

Reads and bank masks
^^^^^^^^^^^^^^^^^^^^

A read addresses word index W of the previous-scan spokes. W is formed
unwrapped as a signed value, and a W outside 0 to 511 enables no bank and
delivers an all-zero word, so a neighbor outside the range never aliases to
another word. Every in-range read enables all 15 window banks.

For beat k (range cells 8k to 8k + 7), ``W0(k) = k + ((dr - 1) >>> 3)`` and
the offset is ``o = (dr - 1) & 7``. The lanes need words W0, W0 + 1 and
W0 + 2. The read issued for beat k is its lead word W0(k) + 2, and the two
reads W0(0) and W0(0) + 1 are issued before the first data beat.

For a read of word W, band(W) = clamp(W >>> 3, 0, 63), and each mask selects
the banks of spokes θ + a - 1, θ + a and θ + a + 1:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mask
     - a
     - reduced bytes
   * - own
     - da[band(W)]
     - bytes 0 to 7, byte-wise maximum of all eight bytes
   * - prev
     - da[band(W - 1)]
     - byte 8, maximum of byte 0
   * - next
     - da[band(W + 1)]
     - byte 9, maximum of byte 7

The reduced word is 80 bits, byte j in bits 8j + 7 to 8j. Byte 0 needs the
previous band's window and byte 7 the next band's, because a range cell at a
band edge takes its neighbor across the edge under its own band's window.

Bank pair p is banks 2p and 2p + 1, with the even pairs in the west column
and the odd pairs in the east. Any three consecutive banks then lie in one
even and one odd pair, so the reduction is a byte-wise maximum within each
pair, a one-hot OR over the four pairs of each column and one byte-wise
maximum between the columns.

Lane alignment
^^^^^^^^^^^^^^

The lanes keep the three reduced words W0, W0 + 1 and W0 + 2 of the current
beat. Lane j (range cell r = 8k + j) has its centre at p = 8k + j + dr, and
takes three bytes:

- C is the own byte of p.
- L is the own byte of p - 1, except when p mod 8 = 0, where it is byte 9 of
  word W(p) - 1.
- R is the own byte of p + 1, except when p mod 8 = 7, where it is byte 8 of
  word W(p) + 1.

These are the ten bytes o to o + 9 of the three words with the two band-edge
substitutions, so m = max(L, C, R) matches the cell update rule.

Pipeline
--------

The pipeline never stalls. At 8 lanes it accepts one data beat per cycle and
each beat passes the following registers:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - held in registers during the cycle
     - unit
   * - 0
     - video beat on the port, transferred at the end of the cycle
     - ``video_in``
   * - 1
     - beat in the input register, read request of its lead word with
       address and masks
     - ``video_in``, ``spoke_ctrl``
   * - 2
     - read address, enables and masks at each bank
     - ``ring_buffer`` channels
   * - 3
     - SRAM access, address latched at the start of the cycle
     - banks
   * - 4
     - read word in the read registers at the macro pins
     - ``ring_buffer`` channels
   * - 5
     - reduced 80-bit word in the lane input register
     - ``bank_merge``
   * - 6
     - aligned bytes L, C and R of each lane
     - ``lane``
   * - 7
     - range maximum
     - ``lane``
   * - 8
     - decayed maximum
     - ``lane``
   * - 9
     - score after likelihood add and saturation, band peak update
     - ``lane``, ``peak_detect``
   * - 10
     - score beat in the ``score_out`` output register, on the port
     - ``score_out``

A data beat transferred in cycle 0 gives its score beat in cycle 10 while
``score_tready`` is high, because an empty score FIFO passes a beat to its
output register in one cycle. No stage may be added between the read
registers and the lane input register, since the latency bound leaves one
cycle and that path has no room for a stage. At 4 lanes a beat occupies the
lanes for two cycles (range cells 8k to 8k + 3, then 8k + 4 to 8k + 7), and
the video port accepts at most one data beat every two cycles.

Throughput and fill
^^^^^^^^^^^^^^^^^^^

A spoke takes 4096 / ``LANES`` cycles plus its fill. The fill runs from the
header transfer to the transfer of the first data beat. It covers the warp
(twelve iterations, gain compensation and at least bands 0 to 7 of da) and
the two pre-reads, and it is at most 28 cycles when the window is already
complete at the header transfer. While the outputs take their beats, the
first data beat can be accepted at most 28 cycles after the later of the
header transfer and the transfer of the refill beat that completes the
window. The warp computes one band per cycle, while
the reads advance by one band every eight beats, so once band 7 is ready the
warp stays ahead of the reads for every dr.

Credits
^^^^^^^

A data beat is accepted only when the warp result is ready, the spoke's
window is complete and its pre-reads are issued, and the FIFOs have room for
every beat in flight. The score FIFO holds 16 beats of 64 data bits and
``score_tlast``, in front of the output register, so at most 17 data beats
can have been accepted whose score beats have not yet transferred. The
detection FIFO holds 8 detections in front of its output register. The last
data beat of a band is accepted only if the FIFO and the output register can
take a detection from its band and from every band whose last beat is in
flight. The other beats of a band wait only for the score credits. No score
beat or detection is ever dropped under
backpressure.

Per-spoke values
^^^^^^^^^^^^^^^^

A spoke's values are θ, dr, o, the 64 entries of da, ``DECAY``,
``THRESHOLD`` and the 32 likelihood entries. The register values are copied
in the ``clk_core`` cycle in which the spoke's header transfers on the video
port. The values travel down the pipeline with the spoke's beats (in the RTL,
a spoke-parity bit selects one of two value slots), so no stage applies one
spoke's values to another spoke's beats, whatever the fill. The rule that
decides which register write a header takes is given in :doc:`interface`.

Memories
--------

The banks are 784.48 x 191.34 um each, 2.40 mm² together, with every signal
pin on Metal2 along one long edge and the supply pins on Metal4 across the
whole macro. At the slow corner ``A_DOUT`` is valid 6.42 to 6.59 ns after
``A_CLK``. With the 5% derate and 0.261 ns of uncertainty this leaves about
1.5 ns of the 8.695 ns period for the wire and the register's setup, so the
read register is placed at the pins and nothing else is in that path.

Input hold at the slow corner is up to 1.05 ns on ``A_DIN`` and 0.85 ns on
``A_ADDR``. The banks' clock pins are therefore driven from their own branch
of the core tree, about 1 ns earlier than the registers around them. This
covers that hold, and the read path gains the same 1 ns. ``A_CLK`` and
``A_BIST_CLK`` are both on this bank clock. ``A_DLY`` is tied high as the
datasheet requires, and ``A_BM`` and ``A_BIST_BM`` are tied high because
words are always written whole.

At the typical corner a read costs 68.9 pJ and a write 80.0 pJ. Fifteen
reads and one write per cycle draw about 128 mW at 115 MHz, which is most of
the block's power.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 20 14

   * - clock
     - source
     - period
     - uncertainty, setup and hold
     - modes
   * - ``clk_core``
     - port ``clk_core``
     - 8.695 ns
     - 0.261 ns, 0.050 ns
     - func, capture
   * - ``clk_reg``
     - port ``clk_reg``, rising with every second ``clk_core`` rise
     - 17.39 ns
     - 0.522 ns, 0.050 ns
     - func, capture
   * - ``clk_test``
     - port ``clk_test``, asynchronous to both
     - 10.0 ns
     - 0.300 ns, 0.050 ns
     - shift
   * - ``clk_shift0`` to ``clk_shift3``
     - group gates, one ``clk_test`` pulse in four, group g rising at
       10g ns
     - 40 ns
     - 1.200 ns, 0.050 ns
     - shift

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - purpose
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_reg``
     - operation and memory BIST
   * - shift
     - 1
     - 1
     - ``clk_test``, ``clk_shift0`` to ``clk_shift3``
     - scan shift, four staggered groups at 25 MHz
   * - capture
     - 1
     - 0
     - ``clk_core``, ``clk_reg``
     - at-speed capture, all groups clocked together

The two functional clocks are related, so paths between ``clk_reg`` and
``clk_core`` are timed as synchronous paths with no synchronizer. Every
mode's SDC models the alignment that the chip guarantees at the pins (see
:doc:`integration`) as source latency on ``clk_reg``. The register tree is
built to the core tree's insertion delay, which keeps those paths and the
group-3 edges in shift aligned.

Test clocking
^^^^^^^^^^^^^

``clk_core`` enters a root mux that selects ``clk_test`` while
``test_mode`` and ``scan_en`` are both high. Behind it, the bank gate, which
is off while ``test_mode`` is high, drives the 32 clock pins of the macros,
so the banks are not clocked in shift or capture. While ``test_mode`` is
high the banks hold their contents and are neither read nor written, so a
refill spoke taken in capture completes its bank's tag but leaves the bank's
words unchanged. Four group gates behind the same mux drive the four groups'
core registers (``clk_group[3:0]``).
``clk_reg`` enters its own root mux, whose single group gate drives the
register-domain flops, all of which belong to group 3. The score stream's
output registers are split by slice: ``score_tdata[15:0]`` is in group 0,
``score_tdata[31:16]`` in group 1, ``score_tdata[47:32]`` in group 2 and
``score_tdata[63:48]`` in group 3, and the stream's control (``score_tvalid``,
``score_tlast``) is in group 1.

A 2-bit phase counter, clocked by the core root mux's output, counts up on
every edge and is synchronously cleared unless ``test_mode`` and ``scan_en``
are both high. It is therefore clocked in every mode. In shift, the gate of
group g is enabled while the counter holds g, so group g is clocked on the
``clk_test`` rising edges at which the counter held g in the cycle before.
Consecutive groups are clocked 10 ns apart, and each group shifts at
25 MHz. In func and capture every group gate is enabled.

The ``scan_phase`` flop is clocked by group 0 and toggles on every group-0
edge while ``test_mode`` and ``scan_en`` are high, and holds otherwise. It
shows the tester which ``clk_test`` edges belong to group 0, and it is timed
as an output on ``clk_shift0``.

When ``scan_en`` changes, both root mux inputs must be held low while it
changes and settles, and a capture is exactly one launch and one capture
pulse on ``clk_core``, one period apart. The tester's sequence is given in
:doc:`integration`.

Scan
----

Shift power is controlled by partitioning the chains into groups that shift
at different times, following the view of scan chain partitioning in
"Improving test effectiveness of scan-based BIST using scan chain
partitioning" (D. Xiang et al., IEEE Trans. CAD, 2005), as cited in the
reference list of "Deterministic self-test and delay-fault test for digital
systems". Only one group is clocked at each ``clk_test`` edge, so the
current of each shift edge comes from about a quarter of the scan flops.

Every flop except the synchronizer stages, the phase counter and the
``scan_phase`` flop is a scan flop (``sg13g2_sdfrbpq_1``). There are 16
chains, and chain c belongs to group c / 4 (integer division), with
``scan_in[c]`` and ``scan_out[c]`` at its ends. The four chains of a group
are cut to equal length, within one flop. The longest chain can then be
within 5% of the shortest only if the largest group holds at most 1.04 times
the scan flops of the smallest. Groups are therefore assigned in the RTL at
the granularity of a bank pair, a lane, a FIFO slice or a unit, by the clock
each register receives. The balance is checked after synthesis and again on
the scan netlist. No group may hold more than 27% of the scan flops.

A chain never leaves its group. If a chain passed from group a to a group b
clocked 10 ns later, b would capture a's new bit in the same shift cycle and
a bit would be lost. A lockup latch holds the old value only through the
5 ns high phase of the launching clock, so it does not cure a 10 ns offset,
and the rule is structural. Within group 3, a chain that passes between the register tree
and the core tree goes through a lockup latch (``sg13g2_dllrq_1``, open
while the launching clock is low), which covers the skew between the two
trees.

The scan ports stand in the RTL with ``scan_out`` tied low. The flow
replaces the flops before the power grid is built and stitches each group by
location after global placement. The rising edges of different groups must
stay at least 7 ns apart at the flops.

Memory BIST
-----------

Memory BIST runs March C- on all sixteen banks at once through their BIST
ports, in func mode at 115 MHz:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Here 0 is the all-zero word and 1 the all-one word. Each bank's registered
read word is compared with the expected background in its channel, and a
mismatch sets that bank's fail bit, which is sticky until the next start.

A write of ``BIST_CTRL`` with bit 0 set requests BIST, and a request while
BIST is busy is ignored. A request sets busy and clears done and the fail
bits. While BIST is pending, no new video header is accepted, the video
spoke in progress runs to its end and refill continues as usual. BIST
begins, and ``refill_tready`` falls, at the first ``clk_core`` edge after the
pending spoke's last data beat transfers, or at the second after the request
when no spoke is in progress. The banks are tested once that spoke's beats
have left the lanes, with its last score beat in the score FIFO and its last
detection in the detection FIFO. A refill spoke that is incomplete when BIST
begins is abandoned. The FIFOs keep draining to their ports while BIST runs,
and ``video_tready`` and ``refill_tready`` are low.

``A_BIST_EN`` changes only with the banks idle for one cycle before and one
after, as the datasheet requires. 5,147 cycles after BIST begins, done is
set, busy is cleared and both stream readies rise, at one ``clk_core`` edge.
Every bank tag is then invalid, because March C- leaves zeros in every bank, and
both stream inputs drop beats up to their next header.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_reg_n`` the
``clk_reg`` domain. Both are active low.

In func (``test_mode`` low) each port is sampled by a two-stage
synchronizer in its own domain, and both assertion and release pass through
it. The domain's reset net asserts on the second rising edge after the port
falls and releases on the second rising edge after it rises, and it drives
the asynchronous clear of every flop in the domain. A reset therefore
changes a domain's flops only at that domain's clock edge, and paths from
them into the other domain are ordinary timed paths. Reset-to-Q is timed
into the other domain in func. In shift and capture (``test_mode`` high) the
ports drive the reset nets directly.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - clears
     - while asserted
   * - core alone
     - streams, pipeline, FIFOs, warp, bank tags, BIST state and status,
       ``SPOKE_COUNT`` and ``STATUS``. The register file is unchanged.
     - ``video_tready``, ``refill_tready``, ``score_tvalid`` and
       ``det_tvalid`` low. AXI4-Lite accesses to core-domain registers wait.
   * - register alone
     - every register to its reset value. The core keeps running with the
       values it holds and takes the defaults at its next header.
     - every ``s_axil_*ready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` low
   * - both
     - everything above. The domains may leave reset in either order.
     - both of the above

No port accepts a transfer while the logic behind it is in reset. A transfer
made in the two cycles between the fall of a reset port and the assertion of
its reset net is lost to the reset. After release, the ports of the domain
behave as after power-up. The readies rise at the first edge after release,
so the first transfer can be made at the second edge after release.

``rst_core_n`` must stay low for at least 4 ``clk_core`` cycles and
``rst_reg_n`` for at least 4 ``clk_reg`` cycles, with both clocks running.
Two of these cycles are the synchronizer's two edges, which the assertion
now passes as well as the release. The other two are margin for a port edge
that falls inside the first stage's sampling window and is seen one edge
late. They also keep the core reset net asserted across at least one whole
``clk_reg`` cycle, so the register domain, which samples core state only on
every second ``clk_core`` edge, always sees the reset state. The domain's
own flops clear asynchronously on the reset net and need no further cycles,
and the other domain sees only timed synchronous changes.

Floorplan
---------

Outline
^^^^^^^

The core area is (synthesized cell area + 2.40 mm²) / 0.53 for the 53%
starting utilization, with the width 1.5 times the height and the long edge
facing north, toward the memory subsystem. For the planned 0.60 mm² of cells
this gives 5.66 mm², about 2,915 x 1,943 um.

Bank columns
^^^^^^^^^^^^

The banks stand in two columns of eight. The west column (even pairs) stands
beside a 120 um west strip, and the east column (odd pairs) against the east
edge. Each column is four face-to-face pairs, the upper bank in R0 with its
pins down and the lower one in MX with its pins up, with a channel between
them and about 12 um between back-to-back banks. A column is
8 x 191.34 um + 3 x 12 um plus four channels, which is 1,807 um with 60 um
channels and 1,847 um with 70 um channels.

The channel height is set from the pin access and the first congestion map,
within 60 to 70 um, and the stack must fit the height that the 53%
utilization gives. The outline is never enlarged to fit the stack. Each
channel holds its two banks' read registers, address and enable registers,
the pair's masks and byte-wise maximum, the BIST comparators and the pair's
write-data register.

Spine and west strip
^^^^^^^^^^^^^^^^^^^^

The spine between the columns is 2,915 - 120 - 2 x 784.48, about 1,226 um
wide. It holds the bank-mux collectors at the channel mouths, the lanes,
``llr_table``, ``warp`` and ``peak_detect`` at mid-height, the four stream
units at the north end under their pins, and ``mbist`` and ``spoke_ctrl`` to
the south. The west strip holds the AXI4-Lite slave, the reset
synchronizers, the clock entry with the root muxes, the phase counter and
the test control.

Pins and layers
^^^^^^^^^^^^^^^

The north edge carries the four streams over the spine only, west to east in
the neighbor's order video, refill, scores, detections, with bits ascending
within each bus. The west edge carries AXI4-Lite, the clocks and resets, and
the scan and test ports.

Signals use Metal1 to Metal5. Over the banks Metal1 to Metal4 are blocked, so
east-west signals cross the banks on Metal5 between the supply straps, and
north-south signals use the channels and the spine. TopMetal2 belongs to the
chip and is not used.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The grid uses Metal1 rails, Metal5 straps running east to west and TopMetal1
straps running north to south. The Metal5 straps also cross every bank's
Metal4 supply pins, ``VDD!`` in the 38.8 um periphery band and
``VDDARRAY!`` and ``VSS!`` over the array. ``VDD`` and ``VSS`` each enter at
six TopMetal1 taps, three on the north edge and three on the south, which
are the rails' only block pins. Each edge carries one tap of each rail over
the west column, one over the spine and one over the east column, because
the banks draw most of the current.

The IR limit of 2% at 1.25 times a case's power is 1.6% (19.2 mV at 1.20 V)
at the case's own power, because static drop is linear in the load current.
It applies to both cases, functional mode with the sustained workload's
activity and shift mode with all four groups shifting at 25 MHz. The largest
drop is expected where a tap's current spreads into the straps, and in
functional mode over the banks, since the all-bank reads draw the most
current.

Outline at RTL freeze
---------------------

The RTL is frozen. Later changes to it need a reason from a report, a review
or a failing test. The outline is recomputed from the measured synthesized
cell area with the formula above.

=================================  ==========================
Quantity                           Value
=================================  ==========================
Synthesized cell area (LANES = 4)  0.566 mm² (35,411 cells)
Bank area                          2.402 mm²
Starting utilization               53%
Core                               2,897.28 x 1,931.58 um, 5.596 mm²
Die                                2,917.44 x 1,954.26 um, 5.701 mm²
=================================  ==========================

The first estimate of about 31,000 cells is corrected to about 35,500 at 4
lanes. By unit, from the hierarchical count of the first synthesis, the lanes
take 8,200 cells, the ring buffer and bank mux 12,000, the warp 5,900, the
score stream 5,200, spoke control 5,000, the register file 1,900 and the
rest 3,000. The warp and the score stream account for most of the
difference: the warp's band multiplier is pipelined and its azimuth shift
array has 64 entries, and the score FIFO holds 16 entries of 65 bits. The
cell area is below the planned 0.60 mm², so the core is 1.2% smaller than
the planned 5.664 mm².

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - setup
     - slow corner, 1.08 V, 125 C, 5% OCV, every mode
   * - hold
     - slow and fast corners, every mode
   * - video beat to its score beat
     - at most 11 cycles (``latency_cycles``)
   * - spoke period
     - ``spoke_cycles`` - 4096 / ``LANES`` at most 32 cycles
   * - static IR drop per rail, func and shift
     - 1.6% at the case's own power
   * - scan chains
     - 16, four per group, within 5% in length
   * - scan flops per group
     - at most 27% of all, largest group at most 1.04 times the smallest
   * - shift edges of different groups
     - at least 7 ns apart at the flops
   * - memory BIST
     - pass and fail per bank shown on the final netlist, with a faulty bank

The testbench prints ``FIGURE lanes N``, ``FIGURE spoke_cycles N`` and
``FIGURE latency_cycles N`` from the workload run. ``spoke_cycles`` is the
mean number of cycles from one header transfer to the next over the
sustained run, after the ring buffer is primed. ``latency_cycles`` is the
largest number of cycles from a data beat's transfer to the transfer of its
score beat while ``score_tready`` is high.

Each power case's activity is taken over a window that its run prints as
``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. The workload run's
window runs from its first video data beat, once the refill has primed the
ring buffer, to its last. The run scan_load holds ``test_mode`` and
``scan_en`` high, stops ``clk_core`` and ``clk_reg`` low and runs
``clk_test`` at 100 MHz, and shifts random bits into all sixteen chains for
two loads of 410 edges a group; its window is the second load, which is
longer than one load of the longest chain.

References
----------

- D. Xiang, M. J. Chen, J. G. Sun and H. Fujiwara, "Improving test
  effectiveness of scan-based BIST using scan chain partitioning", IEEE
  Trans. CAD, 2005, as cited in the reference list of "Deterministic
  self-test and delay-fault test for digital systems".
