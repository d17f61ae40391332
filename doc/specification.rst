=======================
Lamu-ISP Specification
=======================

Lamu-ISP is the tiled raw-Bayer denoise and filter engine of the camera SoC. It filters a frame held
in DRAM one 64 x 32 output tile at a time, with no line buffer of frame width. Each tile is read with
a two-pixel halo over an AXI4 read port into a banked ping-pong tile buffer. A 5 x 5 window slides
over the buffer and feeds four adjacent windows per cycle to four filter lanes. Each lane replaces
an outlying centre pixel and applies a symmetric 5 x 5 kernel. The results are gathered in a
one-tile write-back buffer and written to DRAM over an AXI4 write port in 64-byte bursts. Software
sets geometry, addresses, coefficients and start over a register port on its own clock.

The block is one flat level, ``lamu_isp``, built on ASAP7 with the approved cell list at 1.06 GHz.
It holds about 50,000 instances and 14 SRAM macros. The SoC carries two instances, one per camera
pipe. The pixel-replacement rule and the neighbourhood-fed lane structure follow Thevenin,
Paindavoine, Letellier and Heyrman, *eISP, une architecture de calcul programmable pour
l'amélioration d'images sur téléphone portable*, sections 4.3 (Tuile de calcul) and 5.1
(Algorithmes).

The ports, the register map and the behaviour seen at them are specified in *Lamu-ISP Interface*.
This specification covers revision 0x0100, which is release 1.0, revision 0x0101, which adds the
replacement bypass (section Replacement bypass), and revision 0x0102, which adds the clear on start
(section Clear on start). A section that names no revision holds for all three.

Function
========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Role
   * - ``lamu_isp``
     - top level, reset synchronizers, lane array
   * - ``lamu_register_file``
     - register port, registers and status (``reg_clk``)
   * - ``lamu_config_sync``
     - start, capture, done, error and interrupt crossings, configuration capture
   * - ``lamu_scheduler``
     - tile order, ping-pong ownership, write-back row credits, frame done
   * - ``lamu_fetcher``
     - AXI read master, realignment, bank writes, halo cache
   * - ``lamu_tile_buffer``
     - twelve bank wrappers and their addressing
   * - ``lamu_window``
     - row rotation, window registers, edge replication
   * - ``lamu_lane``
     - one filter lane, instantiated ``LANES`` times
   * - ``lamu_merger``
     - write-back buffer and AXI write master
   * - ``lamu_sram_128x64``, ``lamu_sram_256x128``, ``lamu_clock_gate``, ``lamu_synchronizer``
     - wrappers for the SRAM macros, the clock gate cell and the two-stage synchronizer

Pixels are 12-bit values in 16-bit containers. The lanes use the low 12 bits of each input
container, and the upper four bits of every output container are zero.

Tile geometry
-------------

Output tile (tx, ty) covers frame columns 64tx to 64tx + 63 and rows 32ty to 32ty + 31. Its input
is tile-local columns 0 to 67 and rows 0 to 35, which lie at frame column 64tx - 2 + c and frame row
32ty - 2 + r. A frame of width W and height H has ceil(W / 64) x ceil(H / 32) tiles, processed in
raster order. Tiles on the right and bottom edges may be partial. W and H are even and at least 8,
so every pixel keeps its Bayer phase in tile-local coordinates.

Fetch
-----

A tile-local row holds 17 words of four pixels each. Word 0 holds frame columns 64tx - 2 to
64tx + 1, which are the previous tile's last four input columns, and it comes from the halo cache.
Words 1 to 16 come from DRAM. For each row the fetcher reads the 16-byte beats that hold frame
columns 64tx to 64tx + 71, which is nine beats for a full tile, and realigns them by two pixels.
It drops the columns that word 0 and the next tile hold. A beat completes at most two words of one
row. Beat 0 completes word 1 (and word 0 on the left frame edge), beat b from 1 to 7 completes words
2b and 2b + 1, and beat 8 completes word 16. Word 16 of each row is also written to the halo cache for the next tile.

On the left frame edge (tx = 0) word 0 comes from the first beat instead. Frame columns 0 and 1 go
in its upper half, and the window generator replaces its lower half.

Each row is one read burst, split in two where it would cross a 4 KB boundary. Rows and beats that
lie wholly outside the frame are not read, and the window generator replaces their pixels. A full
tile is 36 rows of 9 beats, 324 beats. Read data goes straight into the free buffer set, so the
read port never refuses a beat. The fetch of tile k + 1 starts when the window generator starts
tile k, and the first tile's fetch starts with the frame.

Halo cache
----------

The halo cache is one 128 x 64 SRAM. Address r holds word 16 of tile-local row r of the last tile
fetched, so 36 words are used. For each row of a tile that is not on the left frame edge, the
fetcher reads address r to obtain word 0 before it writes the new word 16 at the same address. The
cache has one port, and its read and its write for a row fall in different cycles. A row has nine
beats for these two accesses, so they never delay the read data.

Tile buffer
-----------

The tile buffer is twelve 128 x 64 SRAMs in two sets (ping and pong) of six banks. Each set holds one
input tile. Word j of tile-local row r is held in bank (r + j) mod 6 at address 3r + floor(j / 6). A
row's 17 words use three addresses in each bank, so a set uses addresses 0 to 107. The five rows
r to r + 4 at word j lie in five different banks, so a window column is read in one cycle. The two
words that one beat completes, j and j + 1 of one row, lie in two different banks, so a beat is
written in one cycle. The bank write port is registered once, in the write registers beside each
bank, and the SRAM is written from those registers.

The fetcher writes one set while the window generator reads the other. The scheduler swaps them at
tile boundaries, and the window generator never reads a set that the fetcher is writing.

Window generator
----------------

For output row y of a tile, the window generator reads word j (0 to 16) of tile-local rows y to
y + 4, one word per cycle, which is 320 bits from five banks. The rotation mux routes each bank to
its window row. Its registered select also folds in the row replication at the top and bottom frame
edges. The data is captured in the window row registers in the same cycle, and this read cycle is
the critical path of the block. The next stage replicates columns at the left and right frame edges
and presents five rows of eight pixels, which are input columns 4q to 4q + 7 for output group q.
Lane i takes columns i to i + 4 of those rows and produces output pixel 4q + i of the row. A row takes
17 read cycles. Rows and tiles follow without gaps.

Edge replication maps a frame coordinate outside the frame to the nearest coordinate inside it with
the same parity. Columns -1 and -2 become 1 and 0, and columns W and W + 1 become W - 2 and W - 1.
Rows are mapped alike with H. A replicated pixel therefore keeps its Bayer colour. Rows of a tile
at or below frame row H are not filtered.

Filter lanes
------------

A lane computes in integers on a 5 x 5 window w(dx, dy), with dx and dy from -2 to 2 and the centre
p = w(0, 0).

1. S is the sum of the eight same-colour neighbours, at (±2, 0), (0, ±2) and (±2, ±2).
2. The centre is replaced by (S + 4) >> 3 when 256 × abs(8p - S) > T × S, where T is the 8-bit
   field of the THRESHOLD register. The reset value T = 32 is the fraction 1/8. From revision 0x0101
   no centre is replaced in a frame started with BYPASS set.
3. The window, with the centre replaced where step 2 applies, is summed in six groups of equal
   coefficient:

   .. list-table::
      :header-rows: 1
      :widths: 15 55 30

      * - Group
        - Positions (dx, dy)
        - Pixels
      * - G0
        - (0, 0)
        - 1
      * - G1
        - (±1, 0), (0, ±1)
        - 4
      * - G2
        - (±1, ±1)
        - 4
      * - G3
        - (±2, 0), (0, ±2)
        - 4
      * - G4
        - (±1, ±2), (±2, ±1)
        - 8
      * - G5
        - (±2, ±2)
        - 4

4. The output is clip((c0 G0 + c1 G1 + c2 G2 + c3 G3 + c4 G4 + c5 G5 + 32) >> 6, 0, 4095), where
   ck Gk is the product of coefficient ck and group sum Gk. The shift is arithmetic, so it rounds
   towards minus infinity. c0 to c5 are the signed 8-bit coefficients of the output pixel's phase,
   2 (y mod 2) + (x mod 2) in frame coordinates.

The replacement changes only G0, because the eight neighbours of step 1 are exactly the positions of
G3 and G5. The widest values are S (15 bits), T × S and 256 × abs(8p - S) (23 bits), and the
signed sum of products (25 bits). With the reset coefficients (c0 = 64, the others 0) and a large T, a lane
passes its centre pixel through unchanged. With the reset coefficients and BYPASS set, every pixel
passes through unchanged.

Replacement bypass
------------------

With T at most 255, a pixel brighter than about twice the mean of its neighbours is always replaced,
so revision 0x0100 cannot turn the replacement off. A sensor that corrects its own defects, and a
calibration capture, need the replacement off while the kernel stays. Revision 0x0101 therefore adds
BYPASS, bit 8 of THRESHOLD. A frame started with BYPASS set replaces no pixel, and steps 1, 3 and 4
above are unchanged, so the kernel, rounding and clipping are the same as in a frame that replaces.

BYPASS is one flip-flop beside THRESHOLD in the register file, behind THRESHOLD's clock gate, with a
reset value of 0. It is configuration, so the core captures it at START into ``cfg_bypass`` beside
``cfg_threshold``, and the configuration crossing covers it like the other registers. Each lane
loads it into its edge-3 register beside the threshold. Frames never share the pipeline, so the bit
needs no alignment with the pixel stages. The lane clears the result of the replacement test with
it where ``replace_centre`` is loaded at edge 5. No stage is added, and the latency stays at 10
cycles. In revision 0x0101 the ID register reads 0x4C4D0101.

Write-back
----------

The write-back buffer is one 256 x 128 SRAM holding one output tile. Word m of output row y is at
address 8y + m and holds pixels 8m to 8m + 7 of the row, pixel n in bits 16n to 16n + 15. A word
holds output groups 2m and 2m + 1, which need the reads of words 2m to 2m + 2. The even group waits
one cycle in a hold register, and the buffer is written straight from that register and the odd
group's result registers.

The AXI write master reads finished rows and writes each as two bursts of four 16-byte beats. Every
byte is strobed except those of pixels at or beyond the right frame edge, and a burst wholly outside
the frame is not issued. Rows at or below frame row H are neither filtered nor written.

The buffer has one port. Lane writes take one cycle in two of a row and have priority, and the
reader takes the other cycles. A full tile needs 256 lane writes and 256 reads, 512 accesses in
its 544 cycles. Each row of the buffer is a slot. The scheduler starts a row only when that row's
slot has been freed for the previous tile, and the writer frees a slot once it has read or skipped
every word in it. A slot is therefore never written while it is being read. The frame is done when
the last write response of the frame has returned.

Control
-------

A START written to the register port is carried to the core, which captures the whole configuration
into its own registers, raises busy and starts the frame. The configuration stays fixed until the
frame ends, and configuration written during a frame applies to the next START. Every event between
the two clock domains is a toggle through a two-stage synchronizer, and every level crosses from a
flip-flop through such a synchronizer. Each domain's reset is carried into the other domain as
such a level, which leads the toggles it disturbs, so a reset of one side creates no false event on
the other. The interrupt state lives in the register domain.

The register side relies on the order of six crossings from the core, which launches them one
``clk`` cycle apart. The core reset level falls before the toggles return to 0, busy rises before
the capture acknowledge toggles, the error events come before the done event, and busy falls after
it. Each of the six paths into its first synchronizer stage is bound to 400 ps without the clock
latencies, against 943 ps for the other crossings, so that any two keep their order once the clock
skew is counted.

Pipeline and latency
====================

The edges are counted from the edge at which a bank captures a read address.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 1
     - bank read, rotation mux, window row registers
   * - 2
     - column replication, lane windows
   * - 3
     - neighbour sum S, group sums, rounded mean (S + 4) >> 3, phase coefficients and threshold
       (with BYPASS from revision 0x0101)
   * - 4
     - products c1 G1 to c5 G5, c0 p and c0 (S + 4) >> 3, T S, each as a carry-save tree with a
       segmented final add
   * - 5
     - replacement test (cleared by BYPASS from revision 0x0101), products compressed to a
       carry-save pair
   * - 6
     - centre select, offset and rounding constant, last compression
   * - 7
     - final add and clipping (lane result register)
   * - 8
     - write-back buffer captures the word

The latency of a write-back word counts from the edge at which a bank captures the oldest read
address that feeds the word to the edge at which the write-back buffer captures the word. The
youngest read is two cycles after the oldest, so the latency is 2 + 8 = 10 cycles, which is the
limit. The scheduler relies on that bound when it overlaps tiles. The arithmetic first took four
stages (a latency of 9), but its partial sum missed the clock by 182 ps once placed, so the one
spare stage was given to the lane. No further stage can be added. The pipeline never stalls, and
an assertion at the top of the RTL checks the bound on every word in every bench run.

Throughput
==========

A row takes 64 / LANES + 1 read cycles, so a tile takes 32 (64 / LANES + 1) cycles. With four lanes
this is 544 cycles (3.76 pixels per cycle), against the requirement of one full tile per 600 cycles
(3.4 pixels per cycle), which leaves 56 cycles. The requirement models the tile time as about
2,200 / LANES + 50 cycles, which is 600 at four lanes.

``LANES`` is 4 because it is the only accepted value that meets 600 cycles. A tile holds 2,048
output pixels, so two lanes need at least 1,024 cycles and three lanes at least 683. The RTL keeps
``LANES`` as a parameter for a derivative and rejects any other value at elaboration. The instance
count of the first synthesis therefore checks the size estimate and does not choose ``LANES``.

The rest of the engine keeps up with the window generator:

- Fetch takes 128 cycles of DRAM latency plus 324 beats, 452 cycles, inside the 544 cycles of the
  tile being filtered. Covering 128 cycles of latency at one beat per cycle takes 15 nine-beat
  bursts in flight, and up to 32 are allowed.
- The write-back buffer port is busy for 512 of the 544 cycles.
- The write port carries 256 beats a tile, 0.47 beats per cycle. With 16 bursts awaiting their
  response, it runs at that rate with write responses up to 132 cycles after the burst's last W
  beat.

The workload run prints ``FIGURE tile_cycles N``, the mean interval between the last write
responses of consecutive full tiles, over at least eight full tiles. Its DRAM model returns one read
beat per cycle after a fixed latency of 128 cycles and never stalls writes.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Contents
   * - ``u_fetcher.u_halo_cache``
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - word 16 of 36 rows
   * - ``u_tile_buffer.set[s].bank[b].u_sram``, 12 instances
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - one input tile per set, 108 words used
   * - ``u_merger.u_writeback_buffer``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - one output tile, 8 pixels a word

Each wrapper has the ports ``clk``, ``chip_enable``, ``write_enable``, ``address``,
``write_data`` and ``read_data``, and the macro inside it is ``u_macro``. An address presented in
one cycle is captured at the edge that ends it, and its data is valid in the next cycle. The design
never uses the read data that follows a write, nor read data while ``chip_enable`` is low. Every
signal pin of a macro is on the west edge of the macro as drawn, on M4.

The macros have typical timing views only. Their clock-to-output is 218 ps, and setup and hold are
50 ps on every input. Every figure below that rests on these views is an estimate, and sign-off
derates them by 10%. Memory test is outside the scope of the block, and the SRAMs are not scanned.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Frequency
     - Contents
   * - ``clk``
     - 0.943 ns
     - 1.06 GHz
     - everything except the register port and register file
   * - ``reg_clk``
     - 5.0 ns
     - 200 MHz
     - register port and register file

The clocks are asynchronous to each other. The SDC names the clocks ``clk`` and ``reg_clk`` in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - low
     - ``clk`` at 0.943 ns and ``reg_clk`` at 5.0 ns
   * - ``shift``
     - high
     - both at 10 ns (100 MHz) from the tester

Every flip-flop is rising-edge and has no asynchronous reset. Each domain has an active-low reset
pin, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``. The pin is asynchronous and passes a
two-stage synchronizer in its own domain, and every flip-flop that needs a reset takes the
synchronized reset synchronously. The core reset is stretched behind its synchronizer to at least
32 ``clk`` cycles (about six ``reg_clk`` cycles), so that the register side sees every core reset.
Wide data registers (pixel pipelines, payloads) have no reset. ``rst_n`` is also the reset of the
AXI interface. What a reset of either domain alone does, and how long each reset pin must stay low,
is given in *Lamu-ISP Interface*, section Resets.

Clock gating
------------

Clock gates are instances of ``lamu_clock_gate``, an ``ICGx1_ASAP7_75t_L`` or a stronger ICG, with
its test enable on ``scan_en`` so that every flip-flop is clocked in shift mode. Each unit gates its
own registers where an enable exists (unit idle, capture, register write), each lane gates its
pipeline stages by their valid bits, and the register file gates each register by its write
decode.

Scan
----

Every flip-flop becomes an ``SDFH*`` scan flip-flop after synthesis. ``DFFHQx4`` is kept out of
synthesis because it has no scan twin. The flip-flops are stitched by placement into 16 chains.
Chains 0 to 14 are in ``clk`` and chain 15 is in ``reg_clk``, so no chain crosses a domain. No chain
ends on the first stage of a synchronizer. Once the clock tree is built, the interior of each chain
is regrouped by leaf clock net before hold repair, because a link between two leaves carries their
skew into a path without logic. ``scan_out`` is tied low in the RTL until the chains are stitched.

Approved cell list
------------------

Product engineering found some cells variation-sensitive on the current process revision, so only a
yield-approved list may be used. A script builds the list from the installed ASAP7 Liberty files at
build time, and it binds synthesis, clock tree synthesis, hold fixing and repair alike. It removes:

- every cell whose drive strength is below x1,
- every AOI and OAI cell with three transistors in series in either network (three inputs in one
  group, or three groups), together with its buffered AO or OA form,
- every SLVT flip-flop, latch and clock gate.

Tap, filler and decap cells have no drive strength and are listed apart. Flip-flops, clock gates and
clock buffers are LVT. Combinational logic is LVT, with SLVT on critical paths and RVT where slack
allows. SLVT is kept under 20% of instances against the limit of 25%. No instance outside the list
may appear in the synthesized, post-clock-tree or routed netlist.

Physical design
===============

Size
----

The estimate below sizes the floorplan until the first synthesis gives the measured figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - scan flip-flops at 0.36 um2
     - 10,000
     - 3,600
   * - other cells at 0.10 um2
     - 38,000
     - 3,800
   * - 128 x 64 macros at 361.2 um2
     - 13
     - 4,695
   * - 256 x 128 macro at 1,404.5 um2
     - 1
     - 1,404
   * - total
     -
     - 13,500

The core is sized so that the synthesized cells and macros fill 52% of the core outside the
keep-out. At the estimate that part of the core is 25,960 um2. The keep-out lies at the die's corner, so 23.68 x 19.84 um of it
(470 um2) falls inside the core. The core is therefore 26,430 um2, and at twice as wide as tall it is
230 x 115 um.

The first synthesis of the whole RTL (run record "First synthesis") gave 50,743 instances, within
1.5% of the 50,000 planned, so the planned size stands. Its make-up differs from the estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - flip-flops, after the swap to SDFHx1
     - 5,325
     - 1,941
   * - clock gates
     - 46
     - 12
   * - other cells
     - 45,358
     - 4,813
   * - macros
     - 14
     - 6,099
   * - total
     - 50,743
     - 12,865

The lane was later given a fifth pipeline stage and carry-save sums (run record "Second
placement"). The frozen RTL synthesizes to 47,489 instances with 6,114 flip-flops and 50 clock
gates, 6,665 um2 of cells after the scan swap, and 6,099 um2 of macros (run record "Release
run"). At 52% outside the keep-out the core is 224.10 x 112.05 um and the die 232.74 x 116.37 um
(25,110 um2 and 27,084 um2). The flow derives the outline from each synthesis, and the floorplan
check holds it to the 2:1 shape and the utilization.

The signed-off database (run records "Closure" and "Release 1.0 run", which gave the same layout)
measures as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - synthesized instances
     - 47,475
     -
   * - placed logic cells after the clock tree, hold repair and ECO
     - 49,617
     - 7,036
   * - tap cells
     -
     - 90
   * - macros
     - 14
     - 6,099
   * - core outside the keep-out
     -
     - 24,641
   * - utilization outside the keep-out, routed
     - 53.7%
     -

Fill and decap cells cover the rest of the rows and are not counted. Sign-off measures the routed
cells, taps and macros on 52.7% of the whole core, which is 53.7% of the core outside the keep-out.
The floorplan check measured 51.8% at the floorplan, before the clock tree and hold buffers were
added.

Outline
-------

The die is twice as wide as tall. The core is inset by 4.32 um on the east and west and by 2.16 um
on the north and south, so the core is also exactly twice as wide as tall. The die is 232.74 x
116.37 um and the core 224.10 x 112.05 um, with the core's lower left corner at (4.32, 2.16).

The keep-out is 28 x 22 um at the die's north-east corner, for the SoC's process and thermal
monitor. It carries a placement blockage and a routing blockage on M1 to M4, rails included. M5 to
M7 may cross it.

Floorplan
---------

The floorplan follows the data flow from the north edge into the tile buffer and back to the north
edge. A macro blocks M1 to M4, M5 and M7 run vertically, and M8 and M9 carry only power, so a
horizontal signal can cross a macro only on M6. The arrangement therefore keeps the wide buses off
the macros.

- The tile buffer stands in two rows of three bank pairs across the west and centre of the core,
  with a band between the rows. Pair b holds ping bank b and pong bank b. The ping bank is mirrored
  so that its pins face east, the pong bank keeps its pins on the west, and both face a vertical
  channel between them. The channel holds that pair's write registers and read select, and opens
  into the band at one end. The lower row lies flush with the core's south edge, so that no short
  row forms under it.
- The window generator and lanes stand in the band, in lane order along it. The read data leaves
  the channels into the band, and the window data never crosses a macro.
- The fetcher and the halo cache stand north of the tile buffer, under the read-port pins. The bank
  writes run south into the channels of the upper row, and through the band on M5 and M7 to the
  lower row.
- The merger stands east of the band. The write-back buffer stands on the east side below the
  keep-out, with its pins facing west, and the AXI write master sits under the write-port pins.
- The register file and the crossings stand on the west edge beside the register port.

Macros are placed by script on the placement grid with a 2 um halo, and rows narrower than 14 um
beside a macro are blocked.

Every macro pin is an M4 rectangle on the macro's west edge, 0.024 um wide, and the lowest lies
0.048 um above the bottom edge (``rd_out[0]``). The macro's M4 obstruction covers its whole outline,
so it counts as wide metal, and the technology LEF's spacing table then asks 0.072 um between it
and any M4 wire. The kit's DRC deck asks only 0.024 um (M4.S.1) and does not see the obstruction,
so the LEF rule binds. A wire to a pin runs on the pin's track, so the distance from every pin to
another macro's outline must be at least 0.072 um, and the smallest gap between a macro's bottom
edge and a macro below it is 0.072 - 0.048 = 0.024 um (``MACRO_GAP``). Along the west edge, the
pin's wire must also reach a via, so the pin extended by one M5 pitch (0.048 um) away from its
macro keeps the same 0.072 um. Macro positions are rounded up to the 2.16 um grid shared by the
rows and the M4 tracks, so the halo cache stands 2.16 um above pong bank 0. Backs of banks abut,
and those edges carry no pins. The floorplan check holds every pin of every macro to this rule.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Dimension
     - Derivation
   * - bank channel, 18 um
     - 14 um of rows and a 2 um halo on each side
   * - bank pair, 51.4 um wide
     - two 16.72 um macros and the 18 um channel
   * - three pairs, 154.3 um wide
     - leaves 75.7 um of the core's width for the merger and the write-back buffer
   * - tile buffer, about 85 um tall
     - two 21.6 um macro rows and a band of 41.8 um, of which 37.8 um are rows
   * - north of the tile buffer, 30 um
     - the halo cache (21.6 um and its halos) under the read-port pins
   * - write-back buffer, 88 um with halos
     - below the keep-out, which leaves 95.2 um of core height on the east side

A channel offers about 300 um2 of rows for its pair's write registers, which are about 150 scan
flip-flops (55 um2), and its read select.

Pins
----

The AXI ports use the full AXI4 signal set without user or region signals.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Channel
     - Signals (bits)
     - Pins
   * - AR
     - address 40, len 8, size 3, burst 2, id 4, lock 1, cache 4, prot 3, qos 4, valid 1, ready 1
     - 71
   * - R
     - data 128, id 4, resp 2, last 1, valid 1, ready 1
     - 137
   * - AW
     - as AR
     - 71
   * - W
     - data 128, strb 16, last 1, valid 1, ready 1
     - 147
   * - B
     - id 4, resp 2, valid 1, ready 1
     - 8
   * - total
     -
     - 434

All 434 pins stand on the north edge west of the keep-out, running west to east in the order AR,
R, AW, W, B, in bit order within each bus, on M5 and M7. The read port takes 208 pins and the write
port 226. The edge west of the keep-out is 232.74 - 28 = 204.74 um long. The tech LEF gives a pitch
of 48 nm on M5 and 64 nm on M7, so the edge offers 4,265 M5 tracks and 3,199 M7 tracks. The pins
use 6% of them and stand 0.47 um apart on average, so the edge holds them with room, and the limit
is the routing that fans them into the fetcher and merger below.

The register port, ``irq``, ``reg_clk`` and ``reg_rst_n`` stand on the west edge on M4 and M6.
``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` stand on the south edge on M5 and
M7. The edge of every port is listed in *Lamu-ISP Interface*, section Ports.

Power grid and IR drop
----------------------

The standard-cell rails are on M1 and M2. Straps run vertically on M5, horizontally on M6 and
vertically on M7, and M8 and M9 carry a power mesh. Every macro has M5 straps joined to its M4
supply pins.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - vertical straps, 4.32 um over the macros
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - vertical straps
   * - M8
     - 1.8
     - 5.6
     - horizontal mesh, power only
   * - M9
     - 1.8
     - 5.6
     - vertical mesh, power only

The pitch is that of one rail, and the VDD and VSS straps of a layer alternate. On M8 and M9 the
straps are as wide as the deck allows (2 um) less a margin, at the 1 um spacing that wide metal
needs, so that each rail covers about a third of both layers.

The static IR-drop analysis uses the workload's activity. The SRAM Liberty views give each macro
its own power at that activity, 2.99 to 3.12 mW each and 42.0 mW for the 14, almost the same
whatever a macro's access rate. The sign-off limits add an assumed 3 mW for each 128 x 64 macro and 6 mW for the
256 x 128 macro, 45 mW in all, on top of that. The analysis therefore draws 87.0 mW in the macros
(run record "Closure"), which counts the macro power about twice, because the assumed figures were
meant as each macro's whole power. Both parts rest on the typical-only SRAM views and are
estimates. The double count errs high, so the IR drop and power figures are pessimistic, unless the
real macros draw more than twice what their Liberty views state. Each rail is fed
at points on its M9 straps 50 um apart, as the SoC's bump array would feed it, and not at every
strap. The analysis places the bump array symmetrically on the die: two rows at the centre line
plus and minus 25 um, and columns every 25 um from the centre, VDD and VSS in turn, with VDD on
the centre column. Each bump is taken as a 16 um pad that lands on every strap of its rail under
it, which gives 10 VDD and 8 VSS bumps. The limit is a drop of 3% of the supply on each rail. The 87.0 mW of the
macros alone come to about 3.5 W/mm2 over the core, before the logic's own power, so the mesh is
carried up to M9 to keep the drop between feed points within the limit.

Clock tree
----------

The ``clk`` tree starts at the south edge. It uses LVT clock buffers, estimates its wires with the resistance and
capacitance of M5, and includes the clock gates as levels of the tree. The port budgets count from the
mean clock arrival at the registers, so the port registers are kept close to that mean.

The SRAM clock pins are left off the tree builder's macro tree and joined to the tree afterwards,
at a point where the clock arrives about 40 ps before the clock of the flip-flops that drive the
SRAM's inputs. The SRAM views demand 50 ps of hold on every input at every corner, and a scan
flip-flop's clock-to-output at FF is about 27 ps. The early SRAM clock adds 40 ps to the hold
margin of every SRAM input, which would otherwise need about 3,300 hold buffers. The SRAM input
paths give up the 40 ps, and the read cycle gains them. The lead is set at FF, where hold binds.
Each SRAM clock has buffers of its own, so the lead grows with the slower buffers at SS, where the
SRAM input paths have several hundred picoseconds to spare. These figures rest on the typical SRAM
views and are estimates.

The ``reg_clk`` tree starts at the west edge and serves the register file alone.

Spare cells
-----------

From release 1.2 the layout holds spare cells, so that a fix after tapeout can be made on the metal
masks alone. They are added to the routed database of release 1.1 in free sites, and no cell of
release 1.1 moves. Clusters stand at the centres of a grid of about 20 um over the core, except
where a centre falls on a macro, its row halo or the keep-out, and one more cluster stands halfway
along each of the six channels between the two banks of a pair, where the banks' write registers
and read selects sit. The grid alone leaves some of these channels without a cluster nearby, and
their M1 to M4 are blocked above the banks.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Spare
     - Cell
     - Number per cluster
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - inverters
     - ``INVx1_ASAP7_75t_SL``, ``INVx2_ASAP7_75t_SL``
     - 1 each
   * - buffer
     - ``BUFx2_ASAP7_75t_SL``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_SL``, ``NOR2x1_ASAP7_75t_SL``
     - 2 each
   * - AND2, OR2, XOR2
     - ``AND2x2_ASAP7_75t_SL``, ``OR2x2_ASAP7_75t_SL``, ``XOR2x1_ASAP7_75t_SL``
     - 1 each
   * - AOI22, OAI21
     - ``AOI22x1_ASAP7_75t_SL``, ``OAI21x1_ASAP7_75t_SL``
     - 1 each
   * - clock gate
     - ``ICGx1_ASAP7_75t_L``
     - 1 in every tenth cluster
   * - tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 1

The gates are SLVT because a metal-only change cannot change a cell's flavour and often drives
longer wires than the logic it mends. The flip-flops and clock gates are LVT, since the approved
list has no SLVT sequential cell. Each spare is named ``spare_NN_ROLE`` with its cluster number
``NN`` (for example ``spare_07_nand1``). Every input of a cluster's spares, clock and scan enable
included, is tied to the cluster's tie cell, so no spare switches, and their outputs are left open.
The spare flip-flops are on no clock tree and no chain, and the scan check counts every scan
flip-flop except them. The spare list, written from the database with each cell's name, cell,
place and cluster, is handed over with the views.

A later metal-only change follows these rules:

- A spare is used where it stands. Its input is cut from the tie net and its pins are wired on the
  metal layers, and every cell and fill cell stays in its place.
- A used spare flip-flop takes its clock from a leaf net of the clock gate of the registers that it
  joins, never from the nearest leaf of another gate, because each leaf belongs to one gate and a
  register on another gate's leaf loads only when that gate opens. A bit with an enable of its own
  takes a spare clock gate.
- A used spare flip-flop joins a chain of its own domain beside a register of the same leaf. It
  takes the scan input of the link that leaves that register, and the register that followed takes
  the spare's output through an inverter, so that the chain keeps its length parity and the follower
  still receives the value it received before. Its scan enable is ``scan_en`` from the chain's
  neighbour.

Clear on start
--------------

Revision 0x0102 adds CLEAR_ON_START, bit 2 of CTRL, with which an accepted START clears DONE,
READ_ERROR and WRITE_ERROR (*Lamu-ISP Interface*, section Clear on start). In the RTL the bit is a
register beside ``irq_enable``, loaded by the same CTRL write and reset to 0. The clear is
``start_request`` AND ``reg_wdata[2]``, and each of the three status bits takes its former next state
AND NOT the clear, so the clear wins over an event in the same cycle. START_IGNORED is not changed.
The ID register reads 0x4C4D0102.

Release 1.3 is release 1.2 with the bit built after the SoC's tapeout from the spare cells of the
clusters nearest the register file. Every cell stays in its place, and only the wiring changes:

- The bit is a spare ``SDFHx1`` flip-flop, clocked from the ``reg_clk`` leaf net of
  ``irq_enable``'s flip-flop. A spare NAND2 and OAI21 select ``reg_wdata[2]`` under the CTRL write
  enable that loads ``irq_enable`` and the bit's own value otherwise, and a spare AND2 combines the
  result with the register-side reset at the D pin. The flip-flop has only QN, which is used as the
  inverted bit.
- The clear is a spare NAND2 of ``start_request`` and ``reg_wdata[2]``, whose output is low while the
  clear acts. One spare AND2 for each of DONE, READ_ERROR and WRITE_ERROR takes that output and the
  status bit's release 1.2 D logic, so the clear wins over an event.
- The CTRL read of the bit decodes word 1 from ECO 1's read-accept and address nets and
  ``reg_addr[2]``, ``reg_addr[4]`` and ``reg_addr[5]`` with two spare NAND2 and two spare NOR2. A
  spare inverter turns QN into the bit, and a spare AOI22 and inverter OR the read term into the D of
  ``reg_rdata[2]``.
- For the new ID, ECO 1's OR term into read bit 0 is cut from the ID select and tied to a spare tie
  net, and a spare OR2 puts ECO 1's ID select into read bit 1.
- The flip-flop joins chain 15 under the spare rule above, with a spare inverter on the new link.

Budgets
=======

The clock uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation. Setup is
timed at SS, 0.63 V, 100 C, and hold at SS and FF. Every port has an external driver
``BUFx4_ASAP7_75t_L`` and every output a load of 10 fF. The flip-flop setup of 40 ps and
clock-to-output of 60 ps below are SS estimates for the scan flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path or item
     - Budget
   * - SRAM read cycle (estimate)
     - 943 - 28 uncertainty - 240 SRAM clock-to-output (218 ps typical, 10% derate) - 40 setup
       leaves 635 ps for wires and the rotation mux, plus the 40 ps by which the SRAM clock leads
   * - SRAM input path (estimate)
     - 943 - 28 - 60 clock-to-output - 55 SRAM setup - 40 SRAM clock lead leaves 760 ps
   * - SRAM input hold (estimate)
     - 50 ps required plus 8 ps uncertainty, against 27 ps flip-flop clock-to-output at FF plus the
       40 ps SRAM clock lead, which leaves 9 ps before wire delay
   * - AXI input to flip-flop
     - 943 - 380 external - 28 - 40 leaves 495 ps
   * - flip-flop to AXI output
     - 943 - 380 external - 28 - 60 leaves 475 ps
   * - flip-flop to ``irq``
     - 943 - 450 external - 28 - 60 leaves 405 ps
   * - register port input to flip-flop
     - 5,000 - 2,500 external - 28 - 40 leaves 2,432 ps
   * - flip-flop to register port output
     - 5,000 - 2,500 external - 28 - 60 leaves 2,412 ps
   * - every port in ``shift``
     - 4.0 ns external delay at 10 ns, input and output
   * - tile time
     - 544 cycles at ``LANES`` = 4, against 600
   * - latency
     - 10 cycles from the oldest read to the write-back write, against 10
   * - fetch
     - 128 latency + 324 beats = 452 cycles, inside the 544 of the tile being filtered
   * - write-back buffer port
     - 512 accesses in 544 cycles
   * - SLVT share
     - under 20% of instances planned, against 25%
   * - utilization
     - 52% of the core outside the keep-out at the start
   * - static IR drop
     - 3% of the supply on each rail

RTL freeze
==========

The RTL is frozen at commit ``1b741b3``, the last that changed ``rtl/``. The floorplan of that RTL
(die 232.74 x 116.37 um, core 224.10 x 112.05 um, 52% utilization at the start) is held as a goal
on the die area, at most 27,085 um2. A later change to the RTL needs a reason from a report, a
review or a failing test, which its commit message names.
