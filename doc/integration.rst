===========================
Lamu-ISP Integration Notes
===========================

Lamu-ISP is delivered as one hard block, ``lamu_isp``, for the ASAP7 camera SoC. The SoC carries two
instances, one for each camera pipe. Each instance has its own AXI4 read and write master ports to
the NoC, its own register port, interrupt, clocks and resets, and no signal passes between the two.
Both instances come from the same views. The ports and their behaviour are specified in
*Lamu-ISP Interface*, and the design, floorplan and budgets in *Lamu-ISP Specification*.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, the replacement bypass of revision 0x0101 (*Lamu-ISP
Interface*, section Replacement bypass). It is made on the routed database of release 1.0, which
keeps every cell, pin, wire outside the changed nets and the clock tree, and adds 27 cells. For the
SoC the changes are these (run release_1.1 against run release_1.0):

- ID reads 0x4C4D0101, and THRESHOLD bit 8 is BYPASS (RW, reset 0). Software that sets it must
  check the ID first, because release 1.0 ignores the bit.
- The LEF, the pin order, the cell-list script and its lists are the same files as in release 1.0.
  The outline, pins, keep-out and orientation rules do not change.
- The GDS, netlist and SPEF change with the 27 cells and the 85 re-routed nets.
- In the Liberty models the register-port input arcs change where the new read decode adds paths
  from ``reg_addr``, ``reg_req``, ``reg_we`` and ``reg_wdata[8]``. The worst register-port input
  setup grows from 499.3 to 509.4 ps at SS (329.4 to 336.1 at TT, 234.3 to 239.1 at FF), and the
  worst register-port hold stays at 84.2 ps at SS. The ``scan_en`` setup to ``clk`` at FF grows by
  20 ps, within the 1.60 ns asked for at SS. Every other arc moves by less than 1.1 ps.
- The ``func`` SDC files and the ``shift`` files at SS and TT name other reference pins, because
  the mean clock arrival at the port registers moved by a fraction of a picosecond. The budgets
  themselves are the same.
- Scan chain 15 holds 398 flip-flops and chains 0 to 14 hold 381 or 382.
- The slack, clock, IR and power figures below hold for both releases unless a row gives two
  values.

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 2, which adds 705 spare cells in 50 clusters (*Lamu-ISP
Specification*, section Spare cells), and with a late and an early timing model for each corner. The
function and the ID (0x4C4D0101) are those of release 1.1. ECO 2 is made on the routed database of
release 1.1, which keeps every cell, pin and the clock tree. For the SoC the changes are these (run
release_1.2 against run release_1.1):

- The GDS, netlist and SPEF carry the spares, their 50 tie cells and tie nets, and 113
  re-routed nets of release 1.1. Every spare output is open and every spare input is tied low, so
  no spare switches and the netlist's function is unchanged.
- The LEF, the pin order, the cell-list script and its lists are the same files as in release 1.1,
  and the outline, pins, keep-out and orientation rules do not change.
- The spare list (``spare_cells.txt``) gives every spare's name, cell, place in um and cluster. A
  later metal-only change starts from it and follows the rules of *Lamu-ISP Specification*, section
  Spare cells.
- The timing views are a pair of models for each corner, ``lamu_isp_CORNER_late.lib`` and
  ``lamu_isp_CORNER_early.lib``, read as in section Timing models. The extra margin that the SoC
  adds to paths to and from the block falls from 40, 30 and 25 ps to 10 ps at every corner. The
  single models ``lamu_isp_CORNER.lib`` are still written and read back as in release 1.1, for
  comparison only.
- The SLVT share rises from 6.3% to 7.5%, because the spare gates are SLVT.
- Scan chains, their lengths and the SDC files are those of release 1.1. The spare flip-flops are
  on no chain.

Release 1.3
===========

Release 1.3 is release 1.2 with ECO 3, which adds CLEAR_ON_START of revision 0x0102 (*Lamu-ISP
Interface*, section Clear on start). It is a metal-only change on the routed database of release
1.2: it uses 17 of the spare cells, and no cell is added, removed, resized or moved. For the SoC the
changes are these (run eco3_record against run release_1.2):

- ID reads 0x4C4D0102, and CTRL bit 2 is CLEAR_ON_START (RW, reset 0). Software compares the
  revision as a number, because ID bit 0 is clear in 0x0102.
- Only the masks of M1, M2, M3 and M4 and of V1, V2 and V3 change. A per-layer comparison of the
  release 1.2 and 1.3 GDS files finds 7 of 47 layers changed and every base layer, V4 to V8, M5 to
  M9 and every label unchanged.
- The LEF and the pin order are the same files as in release 1.2, byte for byte, and the outline,
  pins, keep-out and orientation rules do not change.
- The GDS, netlist, SPEF and model pair are new. The spare list marks the 17 spares used (last
  column ``used``); the other 688 stay ``free``.
- Scan chain 15 holds 399 flip-flops, one more than in release 1.2, and the other chains are
  unchanged.
- In the model pair only register-port arcs change by more than 0.05 ps, besides clock-to-output
  changes of up to 1.9 ps at ``reg_rdata`` and ``scan_out``. The inputs whose setup arcs grow are
  ``reg_addr[2]`` to ``reg_addr[15]``, ``reg_req`` and ``reg_we`` by 32 to 44 ps, through the new
  CTRL read and through ``start_request`` into DONE, READ_ERROR and WRITE_ERROR, and
  ``reg_wdata[2]`` and ``reg_wdata[3]`` by 47 and 62 ps, through the new bit and the AND2 at
  WRITE_ERROR's D. ``reg_wdata[0]``, ``reg_wdata[1]`` and ``reg_wdata[5]`` change by 1.5 to 19.5 ps.
  The worst register-port input setup grows from 558.9 to 598.9 ps at SS (370.4 to 395.0 at TT,
  264.6 to 284.5 at FF), and the worst register-port hold stays at 88.7 ps at SS.
- Every port check through the pair lies within 10 ps of the block's own timing at each corner, and
  so do the output tables at all seven load points and the ``scan_en`` arcs, so the SoC keeps the
  10 ps margin of release 1.2.
- Slack, clock, IR and power figures are those of release 1.2.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Port
     - Edge
     - Supply in ``func``
     - Supply in ``shift``
   * - ``clk``
     - south
     - 1.06 GHz (0.943 ns)
     - 100 MHz from the tester
   * - ``reg_clk``
     - west
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz from the tester
   * - ``rst_n``
     - south
     - asynchronous, active low
     - not used
   * - ``reg_rst_n``
     - west
     - asynchronous, active low
     - not used
   * - ``scan_en``
     - south
     - low
     - high

Both resets are synchronized inside the block. Both clocks must run while either reset is low, and
the minimum reset lengths are given in *Lamu-ISP Interface*, section Resets. The two instances may
share clock sources, but each needs its own resets if one camera pipe is to be reset alone.

The resets need no order between them. At power-up both are held low until both clocks run, and each
is then released on its own. ``rst_n`` must stay low for at least five ``clk`` periods, because the
core drives ARVALID, AWVALID and WVALID until its reset takes effect at the fourth ``clk`` edge
after the fall, or the fifth, and the NoC bridge, reset with ``rst_n``, must not leave reset before
then. ``reg_rst_n`` must stay low for at least one ``reg_clk`` period. The register side leaves
reset at the third ``reg_clk`` edge after ``reg_rst_n`` rises and the core at the 35th ``clk`` edge
after ``rst_n`` rises, because the core reset is stretched to at least 32 cycles. A START written
before the register side has seen the core leave reset is refused and sets START_IGNORED. Software
therefore writes its first START no sooner than 12 ``reg_clk`` cycles after ``rst_n`` rises
(*Lamu-ISP Interface*, section Reset timing), or repeats a START that set START_IGNORED. Each reset
pin is timed only by a bound of one ``clk`` period on its wire to the first synchronizer stage, with
no hold check, because the pin has no phase relation to either clock.

NoC bridge
==========

Each instance's NoC bridge stands next to its north edge, where all 434 AXI pins are. The AXI ports
are timed with an external delay of 380 ps in each direction, counted from the mean ``clk`` arrival
at the block's port registers. The bridge must therefore launch and capture within that 380 ps,
including its own clock skew against that arrival. Every AXI output that can change comes from a
flip-flop with no logic after it. Each input is assumed to be driven as by a ``BUFx4_ASAP7_75t_L``, and each output
may see at most 10 fF, so the bridge must stand close enough to keep the wires short.

The bridge port must be reset with ``rst_n``, because the block forgets its outstanding requests in
a core reset. It must stay in reset until the core has stopped driving ARVALID, AWVALID and WVALID,
which the minimum length of ``rst_n`` in section Clocks and resets ensures. The outstanding limits
and the ID use are given in *Lamu-ISP Interface*, sections AXI reads and AXI writes.

Register port and interrupt
===========================

The register port runs on ``reg_clk`` alone, with 2.5 ns of external delay in each direction at
5 ns. It uses the request and acknowledge handshake given in *Lamu-ISP Interface*, so the register
fabric needs no knowledge of ``clk``. A configuration write that follows a START is held until the
core, on ``clk``, has captured the configuration, so ``clk`` must run from a START until the capture
wait ends.

``irq`` is a level in the ``clk`` domain with an output delay of 450 ps. An interrupt controller on
another clock must synchronize it.

Scan
====

The block holds 16 scan chains of ``SDFH`` flip-flops, stitched after placement and regrouped by
clock leaf after the clock tree. Chains 0 to 14 shift on ``clk`` and chain 15 on ``reg_clk``, so no
chain crosses a clock domain, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 14
     - ``clk``
     - 380 to 382 (5,717 in all)
   * - 15
     - ``reg_clk``
     - 397

``scan_in[n]`` enters chain n and ``scan_out[n]`` leaves it, on the south edge. The lengths come
from run release_1.0, and the shift simulation of the routed netlist passed every chain. Release 1.1
adds one flip-flop to chain 15 (398) and to five ``clk`` chains (381 or 382 each, 5,722 in all), and
its shift simulation passed every chain too (run release_1.1). The tester
shifts at 100 MHz with ``scan_en`` high. The ``shift`` constraints time every scan port with 4.0 ns
of external delay at a 10 ns period against the mean arrival of the chain's clock, and the shift
setup slack is +552 ps at SS (run release_1.0).

``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree. It is held constant
through each mode, high in ``shift`` and low in ``func``, so sign-off treats it as a case value and
times no path from it. It must be switched with both clocks stopped, or at least 1.60 ns before the
next rising edge of ``clk`` (1.37 ns for ``reg_clk``) and held 0.21 ns after it, which are the
setup and hold of ``scan_en`` at SS in the Liberty view. A capture cycle at the functional period
after a shift therefore needs a longer first cycle, or the clocks stopped while ``scan_en`` falls.
These two arcs were not compared with the block's own timing. ``rst_n`` and ``reg_rst_n`` are held
high through shift and capture.

Keep-out
========

The block leaves a 28 x 22 um area at its north-east corner for the SoC's process and thermal
monitor. The block places no cell there and has no wire on M1 to M4 there, rails included, and its
LEF shows no obstruction on those layers over the area. Its own wires and straps on M5 and above may
cross the area. The monitor and its wiring on M1 to M4 are the SoC's, as is any fill that the area
needs. That wiring can leave the area only across the die's north or east edge, because the block
uses M1 to M4 on the other two sides.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Edge
     - Pins, in order
     - Layers
     - Note
   * - north
     - AR, R, AW, W, B, from west to east, bit order within each bus
     - M5, M7
     - west of the keep-out
   * - west
     - register port, ``irq``, ``reg_clk``, ``reg_rst_n``
     - M4, M6
     -
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     -

The exact pin order is handed over as a file. Every pin's centre lies on the ASAP7 routing tracks in
the block's own coordinates (M5 at 0.012 + 0.048 k um, M7 at 0.016 + 0.064 k um, M4 at 0.012 +
0.048 k um and M6 at 0.016 + 0.064 k um from the origin).

Orientation
===========

Both instances are placed unrotated (R0), each with its origin on a multiple of 0.192 um in x and
y, so that every pin lands on the SoC's M4 to M7 tracks.

Mirroring is not supported. A mirror about the vertical axis (MY) would reverse the west-to-east
order of the north and south pins, move the register port, ``irq``, ``reg_clk`` and ``reg_rst_n``
to the east edge, and move the keep-out, and with it the monitor and its wiring exit, to the
north-west corner. The bridge would meet the AXI buses in reverse bit order. Because the die is
232.74 um wide, which is 0.036 um past a whole number of M5 and of M7 pitches, the mirrored pins
would lie 0.012 um off the M5 tracks, and no origin puts both M5 and M7 pins on their tracks at
once. A mirror about the horizontal axis (MX) or a rotation by 180 degrees would put the AXI pins
and the keep-out on the south edge, away from the bridge, and the 116.37 um height is likewise off
the M4 and M6 track pitches. The two instances therefore differ only in their origin.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - outline, pins and obstructions, with the keep-out open on every layer below M5 and closed on M5 to M9
   * - Liberty
     - one timing model for each corner (SS 0.63 V 100 C, FF, typical), each written with only its
       own corner loaded; from release 1.2 also a late and an early model for each corner
   * - spare list
     - from release 1.2, the name, cell, place and cluster of every spare cell, and from release 1.3
       whether it is used
   * - netlist
     - the routed Verilog netlist with scan
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``, one file for each mode and corner, written
       resolved from the routed database, so that each port budget names the register clock pin
       nearest the mean clock arrival at that corner, as sign-off times the corner
   * - pin order
     - the order of every pin on each edge
   * - cell-list script
     - the script that builds the approved cell list from the installed ASAP7 Liberty files, and the
       lists it built for the block

``make views`` writes every view into ``build/views`` from the signed-off database, and ``make
views-check`` reads each back in a fresh session with only the installed ASAP7 files and the views,
as the SoC reads them. The Liberty views model the ``func`` mode with ``scan_en`` free, so they also
carry the setup and hold of ``scan_en`` and of the scan ports. They are written from the ``func``
constraints without the input driving cell, so each arc's delay starts at the port, and the SoC
times its own driver up to the pin.

From release 1.2 sign-off also reads ``flow/constraints/lamu_isp_crossing_order.sdc`` in both modes.
It bounds six crossings inside the block to 400 ps (*Lamu-ISP Specification*, section Control) and
does not change the ports' timing. The SDC views leave it out, so an SoC that times the block flat
must read it after them.

The SoC's own logic around the block, the NoC bridge included, must use
the same approved cell list. ``flow/cell_list.tcl`` builds it from the installed ASAP7 Liberty
files into ``approved_cells.txt``, ``dont_use_cells.txt``, ``removed_cells.txt`` and
``physical_cells.txt``. Those built for the block are handed over beside the script, and the SoC's
synthesis and repair take ``dont_use_cells.txt`` as their do-not-use list.

IR-drop share
=============

The block's static IR drop is analysed with each rail fed at points on its M9 straps 50 um apart,
as the SoC's bump array would feed it, and is held to 3% of the supply on each rail. That figure
covers the block alone, from the feed points down to the cells. The SoC's drop from the bumps to
those points adds to it, so the SoC must budget the block's measured drop as the block's share and
keep its own grid within what remains of the SoC's limit. The analysis holds only where the SoC
feeds each rail over the block at least as densely as a 50 um pitch, with each bump landing on the
block's M9 straps over a pad of at least 16 um. The bump array was placed symmetrically on the die
for the analysis (see *Lamu-ISP Specification*, section Power grid and IR drop). Another phase of
the array moves the worst point, and the SoC must then repeat the analysis.

The signed-off block drops 1.96% on VDD and 2.08% on VSS, both at tile-buffer macros in the south
row, so the SoC counts 2.08% of the supply as the block's share on either rail. The
analysis draws 87.0 mW in the macros, which counts their power about twice (*Lamu-ISP
Specification*, section Power grid and IR drop), so the block's share errs high.

Figures
=======

The figures below come from run release_1.0 on commit ``a937171``, release 1.0 (the whole
``signoff`` run, the view read-back and the own checks of ``make signoff``), and from run
release_1.1 on commit ``ebcf6af``, release 1.1 (the same of ``make signoff-eco1``). Run closure on
commit ``2540878`` gave the same layout and figures as release 1.0. A row with one value holds for
both releases. Timing, power and IR figures rest on
the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 42 26 32

   * - Figure
     - Limit or estimate
     - Measured
   * - die (um)
     - 2:1, 27,085 um2 at most
     - 232.74 x 116.37 (27,084 um2)
   * - core (um)
     -
     - 224.10 x 112.05, inset 4.32 east and west, 2.16 north and south
   * - instances
     - about 50,000
     - 1.0: 47,475 synthesized, 49,617 placed; 1.1: 47,851 in the patched synthesis, 49,644 placed
   * - macros
     - 14
     - 13 ``fakeram7_128x64``, 1 ``fakeram_256x128``
   * - utilization outside the keep-out
     - 52% at the floorplan
     - 51.8% at the floorplan, 53.7% routed
   * - power in ``func`` on the workload, TT (mW)
     -
     - 1.0: 109.6, 1.1: 109.7, of which 87.0 in the macros (42.0 from their Liberty views and 45.0
       assumed)
   * - static IR drop, block share
     - 3% of 0.7 V on each rail
     - VDD 1.96% (13.7 mV), VSS 2.08% (14.6 mV)
   * - worst setup slack, ``func`` (ps)
     - 0 or more
     - SS +6.5, TT +172.6 (1.1: +172.7), FF +250.5 (1.1: +251.4)
   * - worst hold slack, ``func`` (ps)
     - 0 or more
     - SS +18.1, TT +13.4, FF +4.8
   * - worst setup slack, ``shift`` (ps)
     - 0 or more
     - SS +552.4 (1.1: +552.7), TT +648.2 (1.1: +648.4), FF +702.8 (1.1: +702.9)
   * - worst hold slack, ``shift`` (ps)
     - 0 or more
     - SS +18.1, TT +13.4, FF +4.8
   * - mean ``clk`` arrival at the port registers (ps)
     -
     - 1.0: SS 270.4, TT 203.8, FF 167.0; 1.1: SS 271.1, TT 204.3, FF 167.4
   * - mean ``reg_clk`` arrival at the port registers (ps)
     -
     - SS 166.3 (1.1: 166.4), TT 123.1, FF 99.3
   * - port register skew about the mean, ``clk`` (ps)
     - 47.2
     - 32.0 at SS (1.1: 31.4)
   * - SLVT share of instances
     - at most 25%
     - 6.3%
   * - tile time in the workload run (cycles)
     - at most 600
     - 543
   * - scan chains
     - 16
     - 1.0: 380 to 382 flip-flops on ``clk``, 397 on ``reg_clk``; 1.1: 381 or 382, and 398

The port arcs of the Liberty views are given below as the worst of each group, in ps at the
block's clock pin, with clock-to-output at a 10 fF load. They include the block's own clock tree,
whose mean arrival at the port registers is given above, and come from the views of run
release_1.0, which are those of run views. The release 1.1 views differ only in the register-port
input rows (section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc
     - SS
     - TT
     - FF
   * - AXI input setup to ``clk``
     - 200.2
     - 126.1
     - 89.6
   * - AXI input hold to ``clk``
     - 159.7
     - 132.8
     - 119.1
   * - ``clk`` to AXI output, slowest and fastest
     - 556.4, 380.5
     - 401.6, 286.9
     - 317.0, 230.5
   * - ``clk`` to ``irq``
     - 433.2
     - 322.1
     - 259.1
   * - register port input setup to ``reg_clk``
     - 499.3
     - 329.4
     - 234.3
   * - register port input hold to ``reg_clk``
     - 84.2
     - 66.9
     - 61.9
   * - ``reg_clk`` to register port output, slowest and fastest
     - 327.0, 270.3
     - 234.6, 199.0
     - 181.6, 157.7

Timing models
=============

Release 1.2
-----------

From release 1.2 the block is handed over with a pair of Liberty models for each corner. Both are
written by ``eco/views/timing_pair.tcl`` from the block's own timing on the routed database with its
extracted parasitics, one corner to a session. The SoC reads the pair of a corner as its maximum and
minimum library, the late model first:

.. code-block:: tcl

   read_liberty -max lamu_isp_SS_late.lib
   read_liberty -min lamu_isp_SS_early.lib

OpenSTA links the cell of the first library and maps the other only onto that cell's timing groups,
so both models carry the same groups, setup, hold and clock-to-output for every port.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Group
     - Late model
     - Early model
   * - setup and hold of each input, against its clock
     - with the block's derates (5% on cells and nets, 10% on the SRAMs)
     - the same values
   * - clock to each output, rising and falling, over the output load
     - slowest path, without derates
     - fastest path, without derates

A check arc is the port register's setup or hold moved to the block's pin, with the late data path
against the early capture clock for setup and the reverse for hold, so the block's on-chip variation
is already in it. The SoC must not derate the check arcs of the block. The clock-to-output arcs have
no derate, and the SoC derates them with its own cell derate. Check arcs hold for an input driven
like the sign-off ``BUFx4_ASAP7_75t_L``. The driver's own delay to the pin is not in them, because the
SoC times its driver and its wire to each pin. The output tables are indexed by the total
capacitance on the pin, the block's own wire included. The SoC times the block with propagated
clocks.

Every port was timed through each pair against the block's own derated timing at the same corner
(run release_1.2, ``runs/views.rst``). Every port that the block times had the same setup and hold
checks through the pair, and every check lay within +8.7 and -9.6 ps at SS, +6.0 and -6.6 ps at TT and +4.3 and -4.7 ps at FF. The SoC therefore times its
paths to and from a release 1.2 block with 10 ps of extra uncertainty at SS, TT and FF, for setup and
hold alike. The reset-pin rule below holds for the pair too.

The pair of release 1.3 was read back the same way, with the same figures (run eco3_first). Its
read-back also compares each output's delay and slew tables at all seven load points (1.44 to
92.16 fF) with the block, within 0.01 ps at every corner, and the setup and hold arcs of
``scan_en`` against both clocks, within 6.2 ps at SS, 4.4 ps at TT and 3.2 ps at FF. The ``scan_en``
arcs are timed with no input delay in the characterization constraints, since shift mode holds the
pin by case analysis.

Releases 1.0 and 1.1
--------------------

The Liberty views are written by OpenSTA from the routed block with its extracted parasitics, one
corner to a session, from the ``func`` constraints without the input driving cell. Each was read
back against the block's own timing at its corner (run views), and the difference between the model
and the block stays within 8 ps once two limits of the model's form are taken out. Those limits make
the model optimistic, and the SoC must cover them with margin of its own:

- The setup and hold arcs of the inputs carry no on-chip variation derate, so they are up to
  38 ps optimistic at SS, 27 ps at TT and 21 ps at FF (register port and AXI inputs).
- Each output has one clock-to-output arc, the slowest, so a hold check at the receiver uses it in
  place of the block's fastest path and is up to 39 ps optimistic at SS, 27 ps at TT and 20 ps at FF
  (scan and AXI outputs).

The SoC therefore times its paths to and from the block with 40 ps of extra uncertainty at SS,
30 ps at TT and 25 ps at FF, for setup and hold alike. The arcs of ``rst_n`` and ``reg_rst_n`` have
the synchronizers' clock arrival taken off, so a maximum delay that ignores clock latency, as the
block's own constraints use, would read up to 257 ps of false slack at SS. The SoC times each reset
pin against its clock instead, or takes that arrival off its bound.
