==================
Lamu-ISP Interface
==================

Lamu-ISP has two clock domains. The core runs on ``clk`` and owns both AXI4 master ports and the
interrupt output. The register port and the register file run on ``reg_clk``, which is
asynchronous to ``clk``. Every AXI and register-port output that can change comes straight from a
flip-flop, the constant AXI fields may be tied off, and no combinational path runs from an input
port to an output port. The design behind these ports is
described in *Lamu-ISP Specification*.

Revisions
=========

The ID register gives the revision. Revision 0x0100 is release 1.0. Revision 0x0101 adds BYPASS,
bit 8 of THRESHOLD, which turns the pixel replacement off for a frame (section Replacement bypass).
Revision 0x0102 adds CLEAR_ON_START, bit 2 of CTRL, with which a START clears the status of the
previous frame (section Clear on start). Everything else seen at the ports is the same in all three
revisions, and the text below holds for all of them unless it names a revision. Software must
compare the revision as a number, because 0x0102 clears ID bit 0. It reads at least 0x0101 before
it relies on BYPASS, and at least 0x0102 before it relies on CLEAR_ON_START.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Revision
     - ID
     - Change
   * - 0x0100
     - 0x4C4D0100
     - release 1.0
   * - 0x0101
     - 0x4C4D0101
     - THRESHOLD bit 8 (BYPASS) added
   * - 0x0102
     - 0x4C4D0102
     - CTRL bit 2 (CLEAR_ON_START) added

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 9 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core and AXI reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - west
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - west
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - access done, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid with ``reg_ack``, 0 otherwise
   * - ``irq``
     - out
     - 1
     - ``clk``
     - west
     - interrupt, active high level
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - north
     - read address
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - north
     - beats - 1, at most 8
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - north
     - 4 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - north
     - 1 (INCR)
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk``
     - north
     - 0
   * - ``m_axi_arlock``
     - out
     - 1
     - ``clk``
     - north
     - 0
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk``
     - north
     - 0011 (bufferable, modifiable)
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk``
     - north
     - 0
   * - ``m_axi_arqos``
     - out
     - 4
     - ``clk``
     - north
     - 0
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk``
     - north
     - eight source pixels
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk``
     - north
     - not checked
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - north
     - not 0 sets READ_ERROR
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - north
     - high whenever the core is out of reset
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - north
     - write address
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - north
     - 3 (four beats)
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - north
     - 4 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - north
     - 1 (INCR)
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - north
     - 0
   * - ``m_axi_awlock``
     - out
     - 1
     - ``clk``
     - north
     - 0
   * - ``m_axi_awcache``
     - out
     - 4
     - ``clk``
     - north
     - 0011 (bufferable, modifiable)
   * - ``m_axi_awprot``
     - out
     - 3
     - ``clk``
     - north
     - 0
   * - ``m_axi_awqos``
     - out
     - 4
     - ``clk``
     - north
     - 0
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk``
     - north
     - eight output pixels
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk``
     - north
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - north
     - on the fourth beat
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - north
     - not checked
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - north
     - not 0 sets WRITE_ERROR
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - north
     - high whenever the core is out of reset
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - low in ``func``, high in ``shift``
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs, bit 15 in ``reg_clk``, the others in ``clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs, numbered as ``scan_in``

The north-edge pins run west to east in the order AR, R, AW, W, B, in bit order within each bus.

Register port
=============

A host starts an access by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and
holds them until it samples ``reg_ack`` high. An access ends at the rising edge of ``reg_clk`` at
which ``reg_req`` and ``reg_ack`` are both high. The block samples ``reg_req`` at each rising edge of
``reg_clk``. For an access that is not held, ``reg_ack`` is high in the cycle after the one in which
the request is first sampled, and for exactly one cycle. ``reg_rdata`` carries the read data in that
cycle, and is 0 for a write and whenever ``reg_ack`` is low. A request that is still high in the
cycle after ``reg_ack`` is a new access, so back-to-back accesses take two cycles each. The host
either lowers ``reg_req`` after the edge that ends an access or presents its next access at once.
A request held one cycle too long is served again, which matters for W1C and W1S writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 18 44

   * - Cycle
     - ``reg_req``
     - ``reg_ack``
     - ``reg_rdata``
     - Event
   * - 0
     - 1
     - 0
     - 0
     - request sampled at the edge that ends the cycle
   * - 1
     - 1
     - 1
     - read data
     - write performed at the edge that ends cycle 0, host samples the acknowledge
   * - 2
     - 0 or 1
     - 0
     - 0
     - a request still high here is a new access, acknowledged in cycle 3

A write that a capture wait holds (see START and BUSY) has its ``reg_ack`` delayed until the wait
ends, and is then performed and acknowledged as above. No other access is held. Accesses are 32
bits wide.

Registers
=========

Offsets 0x000 to 0x07C form the map. Any offset not listed below, including every offset from
0x080, reads 0, ignores writes and is acknowledged. Bits not listed read 0 and ignore writes.
Access types are RO (read only), RW (read and write), W1C (write 1 to clear) and W1S (write 1 to
act, reads 0).

.. list-table::
   :header-rows: 1
   :widths: 10 15 9 16 8 13 29

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - per revision
     - block identifier (0x4C4D) and revision (0x0100, 0x0101 or 0x0102)
   * - 0x004
     - CTRL
     - 0
     - START
     - W1S
     - 0
     - start a frame
   * -
     -
     - 1
     - IRQ_ENABLE
     - RW
     - 0
     - drive ``irq`` from DONE
   * -
     -
     - 2
     - CLEAR_ON_START
     - RW
     - 0
     - a START written with this bit set clears DONE, READ_ERROR and WRITE_ERROR (revision
       0x0102, reads 0 and ignores writes in earlier revisions)
   * - 0x008
     - STATUS
     - 0
     - BUSY
     - RO
     - core level
     - a frame is running
   * -
     -
     - 1
     - DONE
     - W1C
     - 0
     - a frame has ended
   * -
     -
     - 2
     - READ_ERROR
     - W1C
     - 0
     - a read response was not OKAY
   * -
     -
     - 3
     - WRITE_ERROR
     - W1C
     - 0
     - a write response was not OKAY
   * -
     -
     - 4
     - START_IGNORED
     - W1C
     - 0
     - a START was not carried out
   * - 0x010
     - WIDTH
     - 15:0
     - WIDTH
     - RW
     - 0
     - frame width W in pixels
   * - 0x014
     - HEIGHT
     - 15:0
     - HEIGHT
     - RW
     - 0
     - frame height H in pixels
   * - 0x018
     - SRC_ADDR_LO
     - 31:6
     - ADDR
     - RW
     - 0
     - source address bits 31:6
   * - 0x01C
     - SRC_ADDR_HI
     - 7:0
     - ADDR
     - RW
     - 0
     - source address bits 39:32
   * - 0x020
     - SRC_STRIDE
     - 23:6
     - STRIDE
     - RW
     - 0
     - source row pitch in bytes
   * - 0x028
     - DST_ADDR_LO
     - 31:6
     - ADDR
     - RW
     - 0
     - destination address bits 31:6
   * - 0x02C
     - DST_ADDR_HI
     - 7:0
     - ADDR
     - RW
     - 0
     - destination address bits 39:32
   * - 0x030
     - DST_STRIDE
     - 23:6
     - STRIDE
     - RW
     - 0
     - destination row pitch in bytes
   * - 0x034
     - THRESHOLD
     - 7:0
     - T
     - RW
     - 0x20
     - replacement fraction in 1/256
   * -
     -
     - 8
     - BYPASS
     - RW
     - 0
     - no pixel replaced in a frame started with it set (from revision 0x0101, reads 0 and
       ignores writes in 0x0100)
   * - 0x040 + 8p
     - COEF_LO[p]
     - 7:0
     - c0
     - RW
     - 0x40
     - phase p coefficients, signed
   * -
     -
     - 15:8
     - c1
     - RW
     - 0
     -
   * -
     -
     - 23:16
     - c2
     - RW
     - 0
     -
   * -
     -
     - 31:24
     - c3
     - RW
     - 0
     -
   * - 0x044 + 8p
     - COEF_HI[p]
     - 7:0
     - c4
     - RW
     - 0
     -
   * -
     -
     - 15:8
     - c5
     - RW
     - 0
     -

The phase p of a pixel at frame column x and row y is 2 (y mod 2) + (x mod 2), for p from 0 to
3. The configuration registers are those listed from 0x010 to 0x05C. Software keeps WIDTH and
HEIGHT even and at least 8, addresses and strides multiples of 64 bytes, and each stride at least
twice the width in bytes. The source and destination frames must not overlap in memory. The block
reads a tile's halo rows after it may have written the tile above, so an overlapping destination
would feed filtered pixels back into the filter, and the output is then undefined. Other values are
not supported.

Replacement bypass
==================

From revision 0x0101 a frame started with BYPASS set replaces no pixel. Every output pixel is then
the kernel applied to the unchanged window, with the same rounding and clipping as in a frame that
replaces, and T has no effect. A frame started with BYPASS clear gives the output of revision 0x0100
for the same configuration. Revision 0x0100 ignores the bit and always replaces, so software reads
ID before it relies on BYPASS.

BYPASS is configuration, like the rest of THRESHOLD. The core captures it at START together with the
other configuration registers and keeps it for the whole frame (section START and BUSY). A write to
THRESHOLD during a frame changes the register at once, and the new BYPASS applies from the next
START. A write during the capture wait is held like every configuration write: its ``reg_ack`` is
delayed until the wait ends, and the write is then performed and applies to the next START. BYPASS
is cleared by a reset of ``reg_clk`` and keeps its value through a reset of ``clk`` alone (section
Resets).

Frames in memory
================

Pixel (x, y) of the source frame is the 16-bit little-endian container at byte SRC_ADDR +
y × SRC_STRIDE + 2x, and the destination frame is laid out alike. In a 16-byte beat the pixel at the
lowest address is in bits 15:0. The block uses bits 11:0 of each source container and writes 0 in
bits 15:12 of each output container. The arithmetic is given in *Lamu-ISP Specification*, section
Filter lanes.

START and BUSY
==============

A write to CTRL with bit 0 set is a START. It is accepted when BUSY reads 0 and the core has not
been seen in reset during the last two ``reg_clk`` cycles. Otherwise it sets
START_IGNORED and does nothing else. A write to CTRL updates IRQ_ENABLE and CLEAR_ON_START in
either case.

An accepted START sends a start event to the core and begins the capture wait. The core copies the
configuration registers into its own registers, raises busy, starts the frame and sends a capture
acknowledge. The register side ends the wait when it sees the acknowledge. The wait ends no later
than the fifth ``reg_clk`` edge after the one that accepts the START. Writes to every offset from
0x010 to 0x05C, unlisted ones included, are held during the wait, so the core copies the values
written before the START.

BUSY is 1 while a capture is pending or the core's busy level, seen through a synchronizer, is 1.
It reads 1 from the ``reg_clk`` edge at which a START is accepted, so a STATUS read right after
the START already shows it. The core's level is 1 no later than the capture acknowledge is seen,
so BUSY stays 1 without a gap until the frame ends. BUSY reads 0 while the register side sees the
core in reset, because that reset also ends the capture wait.

DONE, errors and IRQ
====================

A frame ends when the last write response of the frame has returned. The core then sends a done
event, which sets DONE, and lowers busy. DONE reads 1 no later than BUSY reads 0, so a STATUS read
can show both DONE and BUSY set for a cycle. DONE reads 1 no later than the eighth ``reg_clk`` edge
after the frame's last write response, and BUSY reads 0 no later than one ``reg_clk`` cycle after
DONE. Software starts the next frame once BUSY reads 0, and a START that still finds BUSY at 1 is
ignored and flagged.

A read or write response other than OKAY (RRESP or BRESP not 0, EXOKAY included) sets READ_ERROR or
WRITE_ERROR. The data is used as received, and the frame runs to its end and reports DONE as usual.
Error responses are passed to the register side at most once every 16 ``clk`` cycles, so responses
less than 16 cycles apart may set their bit once or twice, and a bit cleared while the frame runs can
be set again by a response that came before the clear. Every error of a frame is visible no later
than its DONE.

``irq`` is DONE AND IRQ_ENABLE. The register domain holds this level in a flip-flop, which passes a
two-stage synchronizer into ``clk`` and one more flip-flop that drives ``irq``. ``irq`` follows a
change of DONE or IRQ_ENABLE one ``reg_clk`` edge and three ``clk`` edges later, or four when the
change falls close to a ``clk`` edge. Writing 1 to DONE, writing 0 to IRQ_ENABLE, or a START that
clears DONE (section Clear on start) lowers ``irq``.

A STATUS read returns any event of its own cycle. In every W1C bit a set event and a write of 1 in
the same cycle leave the bit set.

Clear on start
==============

In revision 0x0102 a START can clear the status that the previous frame left. An accepted START
whose CTRL write has bit 2 set clears DONE, READ_ERROR and WRITE_ERROR at the ``reg_clk`` edge at
which it is accepted, so a driver that leaves out the W1C write before each START still reads only
the new frame's DONE and errors. The clear depends on bit 2 of the START write itself, which is also
the value that CLEAR_ON_START holds after it. A START written with bit 2 clear leaves the three bits
as they are, whatever CLEAR_ON_START held before, as in revision 0x0101.

A done or error event in the cycle in which such a START is accepted belongs to the previous frame,
since the new frame sends no event before the core has seen its START. The clear therefore wins, and
the event is lost. A W1C write keeps its own rule, under which the event wins.

START_IGNORED is never cleared by a START and keeps the W1C rule alone. An ignored START clears
nothing, whatever its bit 2, and sets START_IGNORED as before. Every write to CTRL loads
CLEAR_ON_START from bit 2, whether it starts a frame, is ignored or has bit 0 clear, and a CTRL read
returns it. With IRQ_ENABLE set and DONE at 1, ``irq`` falls after the clear as after any other
change of DONE (section DONE, errors and IRQ).

AXI reads
=========

The fetcher reads tile-local rows r = 0 to 35 of each tile in order, and tiles in raster order.
Row r of tile (tx, ty) lies at frame row y = 32ty - 2 + r and is read only when 0 <= y < H. Its
burst starts at SRC_ADDR + y × SRC_STRIDE + 128tx, with ARSIZE 4 (16 bytes) and ARBURST INCR, and has
min(9, ceil((W - 64tx) / 8)) beats. A burst that would cross a 4 KB boundary is split into two at
the boundary. ARLEN is the beat count less one.

At most 32 read bursts are outstanding, counted from AR acceptance to the last R beat. Every request
uses ID 0, so the responses return in order, and RID is not checked. RREADY is high whenever the
core is out of reset, so the block never refuses a read beat. RLAST is expected on the last beat of
each burst. The fetch of a tile starts with the frame for the first tile, and when the window
generator starts the previous tile for the others.

AXI writes
==========

Each output row y (frame row 32ty + y < H) of tile (tx, ty) is written as two bursts, h = 0 and
h = 1, of four 16-byte beats (AWLEN 3, AWSIZE 4, AWBURST INCR). Burst h starts at DST_ADDR +
(32ty + y) × DST_STRIDE + 128tx + 64h and covers frame columns 64tx + 32h to 64tx + 32h + 31. A burst
whose first column is at or beyond W is not issued. In an issued burst, the two strobe bits of a
pixel are 1 when its column is below W and 0 otherwise, and the data of unstrobed bytes is not
specified. Bursts are 64-byte aligned, so none crosses a 4 KB boundary. Rows are written in order,
h = 0 before h = 1, and tiles in raster order.

The AW and W channels are independent. A W beat may come before, with or after its AW, in any order
that AXI allows, and the W beats follow the AW order. At most 16 write bursts await their response,
counted from AW acceptance to the write response. Every request uses ID 0, and BID is not checked.
BREADY is high whenever the core is out of reset.

Resets
======

Each reset pin is asynchronous and passes a two-stage synchronizer in its own domain. The register
domain enters reset at the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, and leaves it
at the third after the pin rises, or at the fourth when the pin changes close to an edge. Behind
its synchronizer the core reset is stretched, so the core stays in reset for at least 32 ``clk``
cycles, and the register side always sees it. The core enters reset at the fourth rising edge of
``clk`` after ``rst_n`` falls and leaves it at the 35th after the pin rises, or one edge later when
the pin changes close to an edge.

``rst_n`` is also the reset of the AXI interface, so the NoC bridge port is reset with it.
``rst_n`` must stay low for at least five ``clk`` periods, because the core drives ARVALID, AWVALID
and WVALID until its reset takes effect at the fourth ``clk`` edge after the fall, or the fifth, and
the bridge must not leave reset before then. With that length, no response to a request issued
before the reset arrives after it. Both clocks must run during a reset, and ``reg_rst_n`` is held
low for at least one ``reg_clk`` cycle. No port accepts a transfer while the logic behind it is in
reset.

A reset of ``clk`` alone:

- abandons the running frame, and no DONE is reported for it,
- holds ARVALID, AWVALID, WVALID, RREADY and BREADY low while the core is in reset,
- keeps every register value, including DONE, the error bits, IRQ_ENABLE, CLEAR_ON_START and
  BYPASS,
- makes BUSY read 0 once the register side sees the reset,
- releases a pending capture wait and sets START_IGNORED, because the START was not carried out,
- refuses every START from when the register side sees the reset until two ``reg_clk`` cycles after
  it sees the reset end,
- holds ``irq`` low while the core is in reset. Once the reset ends, ``irq`` follows DONE AND
  IRQ_ENABLE again, so an interrupt that was pending before the reset is raised again.

A reset of ``reg_clk`` alone:

- returns every register to its reset value, so DONE, the error bits, IRQ_ENABLE, CLEAR_ON_START
  and BYPASS are cleared and ``irq`` falls,
- keeps ``reg_ack`` low, so an access in progress or held is not acknowledged, and a request still
  high after the reset is served as a new access,
- lets a frame already started run to its end with the configuration captured at its start,
  BYPASS included. Its end sets DONE if the register side is out of reset by then (an end during
  the reset is covered in section Requests that meet),
- sends no start event to the core, however short the pulse, so no frame starts.

In the first cycle after either reset ends, a request on the register port is accepted, and the AXI
ports accept read data and write responses.

Reset timing
------------

Two figures bound how soon the register side follows a ``clk`` reset. Both count rising edges of
``reg_clk`` after the change on ``rst_n``, with ``clk`` at 0.943 ns and ``reg_clk`` at 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Figure
     - Edge
     - Event
   * - capture release limit
     - 4th after ``rst_n`` falls
     - A pending capture wait ends and START_IGNORED is set at this edge at the latest. STATUS
       reads sampled after it show BUSY at 0 until a START is accepted again.
   * - START restart limit
     - 12th after ``rst_n`` rises
     - A START sampled at this edge or later is accepted unless BUSY reads 1.

The register side follows the core's reset level, which changes one ``clk`` edge before the core's
flip-flops, through a two-stage synchronizer. After ``rst_n`` falls, the level falls at the fourth
``clk`` edge at the latest, which is 3.8 ns later and so before the second ``reg_clk`` edge. The
first synchronizer stage takes it at the first or second ``reg_clk`` edge, the second stage at the
third, and the register side acts at the fourth. A configuration write held by the wait is sampled
again at the fifth edge and acknowledged in the cycle after it. The stretch holds the level low for
at least 32 ``clk`` cycles (30.2 ns), which contain six ``reg_clk`` edges, so the shortest pulse
allowed on ``rst_n`` is seen as surely as a long one.

After ``rst_n`` rises, the level rises at the 35th ``clk`` edge at the latest, which is 33.0 ns
later and so before the eighth ``reg_clk`` edge. The first stage takes it by the eighth edge and the
second by the ninth, where the register side sees the reset end. A START is refused at that edge and
at the two after it, so one sampled at the twelfth edge or later is accepted.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a done or error event and a W1C of the same bit in one cycle
     - the bit stays set
   * - a STATUS read in the cycle of a set event
     - the read shows the bit set
   * - a done or error event in the cycle in which a START written with CLEAR_ON_START set is
       accepted
     - the START clears DONE, READ_ERROR and WRITE_ERROR, and the event is lost
   * - START while BUSY reads 1, a capture wait included
     - ignored, START_IGNORED set
   * - STATUS read right after an accepted START
     - BUSY reads 1
   * - START while the core is seen in reset, or within two ``reg_clk`` cycles of its end
     - ignored, START_IGNORED set
   * - configuration write during the capture wait
     - ``reg_ack`` delayed to the end of the wait, then written, applies to the next frame
   * - configuration write during a frame, after the capture
     - written at once, applies to the next START
   * - BYPASS written during a frame or its capture wait
     - the frame keeps the BYPASS captured at its START, and the new value applies to the next START
   * - read, or CTRL or STATUS access, during the capture wait
     - not held
   * - ``clk`` reset during the capture wait
     - wait released, held write completed, START_IGNORED set
   * - ``reg_clk`` reset between an accepted START and its capture
     - the core either starts the frame with the configuration written before the reset, or does
       not start it, and BUSY shows which
   * - a frame ends within about two ``reg_clk`` cycles of a ``clk`` reset
     - DONE may or may not be set
   * - a frame ends, or an error response arrives, while the register side is in reset
     - the bit is not set, but one that comes less than eight ``reg_clk`` cycles before the register
       side leaves reset may be set after it
   * - ``reg_req`` still high in the cycle after ``reg_ack``
     - a new access, served again in full
   * - a ``clk`` reset pulse of the shortest length allowed
     - the core is reset for at least 32 cycles, and the register side sees it
   * - source and destination frames that overlap
     - not supported, the output is undefined
   * - W beats before, with or after their AW
     - order free
   * - an error response on the frame's last write response
     - WRITE_ERROR reads 1 no later than DONE
   * - a lane write and the writer's read on the write-back buffer port in one cycle
     - the lane write goes first and the read waits a cycle, and the two never address the same row
   * - halo cache read of word 0 and write of word 16 for one row
     - the read comes first, in a different cycle, and returns the previous tile's word
   * - two bank writes of one beat, and fetcher writes against window reads
     - the two writes go to different banks, and the fetcher and window generator use different sets
