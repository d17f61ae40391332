===========================
Lamu-ISP Integration Notes
===========================

Lamu-ISP is delivered as one hard block, ``lamu_isp``, for the ASAP7 camera SoC. The SoC carries two
instances, one for each camera pipe. Each instance has its own AXI4 read and write master ports to
the NoC, its own register port, interrupt, clocks and resets, and no signal passes between the two.
Both instances come from the same views. The ports and their behaviour are specified in
*Lamu-ISP Interface*, and the design, floorplan and budgets in *Lamu-ISP Specification*.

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

NoC bridge
==========

Each instance's NoC bridge stands next to its north edge, where all 434 AXI pins are. The AXI ports
are timed with an external delay of 380 ps in each direction, counted from the mean ``clk`` arrival
at the block's port registers. The bridge must therefore launch and capture within that 380 ps,
including its own clock skew against that arrival. Every AXI output that can change comes from a
flip-flop with no logic after it. Each input is assumed to be driven as by a ``BUFx4_ASAP7_75t_L``, and each output
may see at most 10 fF, so the bridge must stand close enough to keep the wires short.

The bridge port must be reset with ``rst_n``, because the block forgets its outstanding requests in
a core reset. The outstanding limits and the ID use are given in *Lamu-ISP Interface*, sections
AXI reads and AXI writes.

Register port and interrupt
===========================

The register port runs on ``reg_clk`` alone, with 2.5 ns of external delay in each direction at
5 ns. It uses the request and acknowledge handshake given in *Lamu-ISP Interface*, so the register
fabric needs no knowledge of ``clk``.

``irq`` is a level in the ``clk`` domain with an output delay of 450 ps. An interrupt controller on
another clock must synchronize it.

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

The exact pin order is handed over as a file. If an instance is mirrored, the pin order and the
keep-out mirror with it, and the bridge must then stand at the mirrored position.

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
       own corner loaded
   * - netlist
     - the routed Verilog netlist with scan
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - pin order
     - the order of every pin on each edge
   * - cell-list script
     - the script that builds the approved cell list from the installed ASAP7 Liberty files

The SoC's own logic around the block must use the same approved list, and the script gives it from
the installed libraries.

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

Figures
=======

The figures below are filled in from the signed-off runs. Estimates come from *Lamu-ISP
Specification*, and those that rest on the typical-only SRAM views are marked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate or limit
     - Measured
   * - die size (um)
     - 238.6 x 119.3 (estimate)
     - to be measured
   * - instances
     - about 50,000 (estimate)
     - to be measured
   * - utilization outside the keep-out
     - 52% at the start
     - to be measured
   * - setup slack at SS, 943 ps (ps)
     - 0 or more
     - to be measured
   * - hold slack at SS and FF (ps)
     - 0 or more
     - to be measured
   * - mean ``clk`` arrival at the port registers (ps)
     -
     - to be measured
   * - mean ``reg_clk`` arrival at the port registers (ps)
     -
     - to be measured
   * - SLVT share of instances
     - at most 25%
     - to be measured
   * - power in ``func``, workload activity (mW)
     - 45 of macros (estimate, typical SRAM views)
     - to be measured
   * - static IR drop on each rail, block share
     - at most 3% of the supply
     - to be measured
   * - tile time in the workload run (cycles)
     - 544, at most 600
     - to be measured
   * - scan chain lengths
     - 16 chains
     - to be measured
