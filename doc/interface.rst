Interface
=========

The block has four AXI4-Stream ports on ``clk_core``, an AXI4-Lite slave on
``clk_reg``, and the clock, reset and scan ports. Every stream is 64 bits
wide except the detection stream, which is 32 bits. All control signals are
active high except the resets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 57.5 MHz, rising with every second ``clk_core``
       rise
   * - ``clk_test``
     - in
     - 1
     -
     - test clock, 100 MHz, used only in shift
   * - ``rst_core_n``
     - in
     - 1
     -
     - reset of the ``clk_core`` domain
   * - ``rst_reg_n``
     - in
     - 1
     -
     - reset of the ``clk_reg`` domain
   * - ``test_mode``
     - in
     - 1
     -
     - high in shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - high in shift
   * - ``scan_in``
     - in
     - 16
     - ``clk_shift0`` to ``clk_shift3``
     - chain inputs, bit c on group c / 4
   * - ``scan_out``
     - out
     - 16
     - ``clk_shift0`` to ``clk_shift3``
     - chain outputs, bit c on group c / 4, low in the RTL
   * - ``scan_phase``
     - out
     - 1
     - ``clk_shift0``
     - toggles on every group-0 shift edge
   * - ``video_tdata``
     - in
     - 64
     - ``clk_core``
     - video header or eight amplitudes
   * - ``video_tvalid``
     - in
     - 1
     - ``clk_core``
     - video beat valid
   * - ``video_tready``
     - out
     - 1
     - ``clk_core``
     - video beat accepted
   * - ``video_tuser``
     - in
     - 1
     - ``clk_core``
     - high on a header beat
   * - ``video_tlast``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``refill_tdata``
     - in
     - 64
     - ``clk_core``
     - refill header or eight previous-scan scores
   * - ``refill_tvalid``
     - in
     - 1
     - ``clk_core``
     - refill beat valid
   * - ``refill_tready``
     - out
     - 1
     - ``clk_core``
     - refill beat accepted
   * - ``refill_tuser``
     - in
     - 1
     - ``clk_core``
     - high on a header beat
   * - ``refill_tlast``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``score_tdata``
     - out
     - 64
     - ``clk_core``
     - eight updated scores
   * - ``score_tvalid``
     - out
     - 1
     - ``clk_core``
     - score beat valid
   * - ``score_tready``
     - in
     - 1
     - ``clk_core``
     - score beat accepted
   * - ``score_tlast``
     - out
     - 1
     - ``clk_core``
     - high on the last beat of a spoke
   * - ``det_tdata``
     - out
     - 32
     - ``clk_core``
     - one detection
   * - ``det_tvalid``
     - out
     - 1
     - ``clk_core``
     - detection valid
   * - ``det_tready``
     - in
     - 1
     - ``clk_core``
     - detection accepted
   * - ``det_tlast``
     - out
     - 1
     - ``clk_core``
     - high on every detection
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``clk_reg``
     - write byte address
   * - ``s_axil_awprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_reg``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_reg``
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_reg``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_reg``
     - write response
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``clk_reg``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``clk_reg``
     - read byte address
   * - ``s_axil_arprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_reg``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_reg``
     - read response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``clk_reg``
     - read data handshake

The supply rails ``VDD`` and ``VSS`` have no signal ports. Each enters at six
TopMetal1 taps, placed as described in :doc:`specification`.

Streams
-------

A beat transfers on a rising ``clk_core`` edge at which ``tvalid`` and
``tready`` are both high. Framing is by ``tuser`` alone, and ``tlast`` on the
two input streams is not used.

Video
^^^^^

A video spoke is one header beat (``video_tuser`` high) followed by exactly
512 data beats (``video_tuser`` low). Data beat k carries the amplitudes of
range cells 8k to 8k + 7, with range cell 8k + j in bits 8j + 7 to 8j.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 11:0
     - θ
     - azimuth of the spoke
   * - 27:16
     - ψ
     - own-ship heading
   * - 43:32
     - d
     - displacement since the last scan, unsigned Q8.4 range cells
   * - others
     -
     - ignored

The units of these fields are defined in :doc:`specification`.

Refill
^^^^^^

A refill spoke is one header beat (``refill_tuser`` high), whose bits 11 to 0
give the azimuth u of the previous-scan spoke that follows, and then exactly
512 data beats. Data beat w carries the old scores of range cells 8w to
8w + 7 in the same byte order as the video stream. The other header bits are
ignored.

Scores
^^^^^^

Each video spoke gives exactly 512 score beats and no header. Beat k carries
the new scores of range cells 8k to 8k + 7 in the same byte order, and
``score_tlast`` is high on beat 511.

Detections
^^^^^^^^^^

Each detection is a one-beat packet with ``det_tlast`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 11:0
     - azimuth
     - θ of the new spoke
   * - 23:12
     - range
     - range cell of the band's peak, 0 to 4,095
   * - 31:24
     - score
     - the peak score

Flow control
^^^^^^^^^^^^

While no spoke is in progress at the video port, ``video_tready`` is high
for any beat, except during a core reset and up to the first ``clk_core``
edge after its release, and while memory BIST is pending or running. A header beat then starts a spoke without waiting for the window.
Inside a spoke, ``video_tready`` is high when a data beat can be accepted
(the conditions are given under Credits in :doc:`specification`), whatever
``video_tuser`` is. At 4 lanes the port accepts at most one data beat every
two cycles.

Outside a refill spoke, a data beat is accepted at once and dropped, and a
header is accepted at once. A header whose bank is locked by the spoke being
read waits in the input register, and ``refill_tready`` stays low until the
lock ends, so the first data beat of that spoke can wait. From the first data
beat of a refill spoke onward, every beat of that spoke is accepted in the
cycle in which it is presented. ``refill_tready`` is low during a core reset
and up to the first ``clk_core`` edge after its release, and while BIST
runs. Keeping the ready signal registered avoids a path from
``refill_tdata`` to ``refill_tready`` at the port.

The score and detection outputs hold their beat until it is taken, and they
lose nothing under backpressure. Their ``tvalid`` is low during a core reset.

Registers
---------

The register file is reached over AXI4-Lite on ``clk_reg``, with 12-bit byte
addresses and 32-bit data. Registers in the register domain reset with
``rst_reg_n``, and those in the core domain with ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 11 14 9 8 36 22

   * - offset
     - name
     - access
     - domain
     - fields
     - reset value
   * - 0x000
     - ``ID``
     - RO
     - reg
     - [31:0] identification
     - 0x5442_4401
   * - 0x004
     - ``DECAY``
     - RW
     - reg
     - [7:0] decay, in 1/256
     - 0x0000_00E0
   * - 0x008
     - ``THRESHOLD``
     - RW
     - reg
     - [7:0] detection threshold
     - 0x0000_00C0
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     - core
     - [0] write 1 to request memory BIST. Reads 0.
     - 0x0000_0000
   * - 0x010
     - ``BIST_STATUS``
     - RO
     - core
     - [15:0] fail per bank, [16] done, [17] busy (requested or running)
     - 0x0000_0000
   * - 0x014
     - ``SPOKE_COUNT``
     - RO
     - core
     - [31:0] spokes completed since the core reset, wrapping
     - 0x0000_0000
   * - 0x018
     - ``STATUS``
     - RO
     - core
     - [11:0] azimuth of the last completed spoke, [16] waiting for
       window, [17] spoke active, [18] framing error (sticky)
     - 0x0000_0000
   * - 0x040 + 4i
     - ``LLR_i``, i = 0 to 7
     - RW
     - reg
     - likelihood entry n = 4i + j, signed, in [8j + 7:8j]
     - entry n = 4n - 48

The likelihood reset values are therefore:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - register
     - reset value
     -
     - register
     - reset value
   * - ``LLR_0`` (0x040)
     - 0xDCD8_D4D0
     -
     - ``LLR_4`` (0x050)
     - 0x1C18_1410
   * - ``LLR_1`` (0x044)
     - 0xECE8_E4E0
     -
     - ``LLR_5`` (0x054)
     - 0x2C28_2420
   * - ``LLR_2`` (0x048)
     - 0xFCF8_F4F0
     -
     - ``LLR_6`` (0x058)
     - 0x3C38_3430
   * - ``LLR_3`` (0x04C)
     - 0x0C08_0400
     -
     - ``LLR_7`` (0x05C)
     - 0x4C48_4440

``STATUS`` bit 16 is high from a header transfer while that spoke's window
is incomplete, and bit 17 from the spoke's first read request until it
completes. Within two ``clk_core`` cycles after a header transfer, after its
window completes and after its first read request, bits 16 and 17 may show
either value. ``SPOKE_COUNT``, ``STATUS[11:0]`` and bit 17 change at the
``clk_core`` edge after the one at which the spoke's last data beat
transfers at the video port. Bit 18 is set by a header beat dropped inside a video or refill
spoke, and is cleared only by a core reset. Reserved bits read as 0 and
ignore writes.

AXI4-Lite behaviour
^^^^^^^^^^^^^^^^^^^

The address is decoded from bits 11 to 2, and bits 1 and 0 are ignored.
Write strobes apply per byte, so a write with ``s_axil_wstrb`` = 0 changes
nothing. The block has at most one write and one read outstanding. The write
address and write data may arrive in either order or together, and a new
address is accepted only after the previous response has transferred. The
response is valid from the ``clk_reg`` edge after the one at which the
address, and for a write also the data, has been accepted, except that a
core-domain access waits for the core to leave reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - effect
     - response
   * - read of a mapped register
     - current value
     - OKAY
   * - write of a RW register
     - bytes with their strobe set are written
     - OKAY
   * - write of a RO register
     - ignored
     - OKAY
   * - read of ``BIST_CTRL``
     - reads 0
     - OKAY
   * - read of an unmapped address
     - reads 0
     - SLVERR
   * - write of an unmapped address
     - ignored
     - SLVERR

A write of ``BIST_CTRL`` requests BIST only when strobe bit 0 is set and
data bit 0 is 1. A request while ``BIST_STATUS`` shows busy is ignored.

Where requests meet
-------------------

Refill against window reads
^^^^^^^^^^^^^^^^^^^^^^^^^^^

From the cycle in which a video spoke starts until 3 cycles after its last
read request, a refill header whose bank lies in that spoke's window is
taken into the refill input register and waits there, with
``refill_tready`` low, until the lock ends. A refill header for any
other bank is accepted. Until a spoke starts, refill may overwrite any bank,
including one that a waiting spoke needs, and the waiting spoke then waits
for that bank's new tag. Refill writes and window reads never address one
bank in the same cycle.

Register writes against a spoke header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register takes a write at the ``clk_reg`` edge at which ``s_axil_bvalid``
rises. A spoke copies ``DECAY``, ``THRESHOLD`` and the eight ``LLR_i`` at
the ``clk_core`` edge at which its header transfers. A header that
transfers at a later edge than the one at which the write takes effect gets
the new value, and a header at the same edge or earlier gets the old value. Each 32-bit register is taken whole, so
a spoke never sees part of one write. The eight ``LLR_i`` are separate
registers, and a spoke can take a table in which some words are new and
others old. Software that needs a consistent table must write all eight
words before it releases the header.

Memory BIST against traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^

BIST is pending from the first ``clk_core`` edge after the ``clk_reg`` edge
at which the ``BIST_CTRL`` write takes effect. A header that transfers at
that ``clk_core`` edge still starts its spoke, and BIST begins after it.
While BIST is pending, no new video header is accepted, the spoke in
progress runs to its end and refill continues. BIST begins, and
``refill_tready`` falls, at the first ``clk_core`` edge after the pending
spoke's last data beat transfers, or at the second after the request when no
spoke is in progress. The banks are tested once the spoke has left the
lanes, and a refill spoke that is incomplete when BIST begins is abandoned.
While BIST runs, ``video_tready`` and ``refill_tready`` are low, and the
score and detection FIFOs keep draining. 5,147 cycles after BIST begins,
done is set, busy is cleared and both stream readies rise, at one
``clk_core`` edge. Every bank tag is then invalid, and both stream inputs
drop beats up to their next header.

One register read and written in one cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A read returns the value that the register holds just before the ``clk_reg``
edge after the one at which its address is accepted, so a write that takes
effect at the address edge is seen. For a core-domain register that is its
value in the second of the two ``clk_core`` cycles after the address edge.

Resets against each other and against transfers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

During a core reset the stream ports accept and offer nothing. An AXI4-Lite
access to a core-domain register (``BIST_CTRL``, ``BIST_STATUS``,
``SPOKE_COUNT``, ``STATUS``) waits, with its response held back, until the
core leaves reset. It then completes against the core's state after reset,
so a ``BIST_CTRL`` write made during a core reset requests BIST once the
reset ends. Register-domain accesses go on normally.

During a register reset every AXI4-Lite ready and response valid is low. A
transaction in progress when the register reset asserts is abandoned without
a response, and the master must be reset with the block. The core keeps
running and takes the register defaults at its next header.

Both resets may be asserted and released in either order. The outcome of
each is the one above, and a header transferring while the register domain
is in reset takes the defaults. A header that transfers at the ``clk_reg``
edge at which the register reset net asserts takes the old values. A transfer made in the two cycles between the
fall of a reset port and the assertion of its reset net is lost. The minimum
reset lengths are given in :doc:`specification`.

Video beats without a header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A video data beat outside a spoke, which happens after a reset, after BIST,
or as a 513th data beat, is accepted and dropped. The same holds for refill
data beats outside a refill spoke.

A header inside a spoke
^^^^^^^^^^^^^^^^^^^^^^^

A header beat that arrives before the 512th data beat of a video or refill
spoke is accepted as a data beat would be, then dropped, and sets ``STATUS``
bit 18. The spoke goes on counting its data beats.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. Every
input is driven by ``sg13g2_buf_4``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``video_*``, ``refill_*``, ``score_*``, ``det_*``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
   * - ``s_axil_*``
     - ``clk_reg``
     - 8.7 ns
     - 8.7 ns
   * - ``scan_in[c]``, ``scan_out[c]``
     - ``clk_shift`` of group c / 4
     - 16 ns
     - 16 ns
   * - ``scan_phase``
     - ``clk_shift0``
     -
     - 16 ns

Minimum input and output delays are 0 ns, for hold. The stream and AXI4-Lite
ports are timed in func and capture, and the scan ports in shift.
``test_mode`` and ``scan_en`` are constant within each mode's timing. In
func the reset ports are received by the synchronizers. In shift and capture
``test_mode`` is high, so the ports drive the reset nets directly.
