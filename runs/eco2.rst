ECO 2: spare cells on the release 1.1 layout
============================================

ECO 2 adds spare cells to the routed database of release 1.1, so that a fix after tapeout can be
built on the metal masks alone. The stage ``eco/eco2.tcl`` (``make eco2-route``) starts from the
release 1.1 ``6_final.odb``, finds the cluster places by query, creates the spares and their tie
cells, places them in free sites with every release 1.1 cell locked, and routes only the tie nets.
``make eco2-final`` runs the release 1.0 fill, final report and GDS steps on it, and ``make
signoff-eco2`` adds the views, the timing-model pair, their read-back, the whole ``signoff`` run of
``lamu_isp_eco2`` and the own checks. The function, the RTL and the ID (0x4C4D0101) are those of
release 1.1.

The stage ran twice on the release 1.1 database of run ``release_1.1``. Run ``eco2_first`` (seven
threads) put each cluster at its grid point. Run ``eco2_second`` (eleven threads, the thread count
of the release runs) moved each cluster to the emptiest window near its point, and its database
gave the ``lamu_isp_eco2`` rows of ``runs/signoff.csv`` (``signoff run --record``). Slack, power and
IR figures rest on the SRAMs' typical-only views and are estimates.

Clusters
--------

The core (224.10 x 112.05 um) is divided into 11 x 6 squares of 20.37 x 18.68 um. Of the 66
centres, 22 fall on a macro, its row halo or the keep-out (rows, macros with the halo of the
tapcell step, and the placement blockage, read from the database) and are skipped, which leaves
44. One more point stands halfway along each of the six channels between the two banks of a pair,
at the middle of the bank height. That gives 50 clusters, numbered 0 to 43 on the grid from the
south-west corner and 44 to 49 in the channels.

Each cluster has 14 cells, and clusters 0, 10, 20, 30 and 40 a clock gate as well: 705 cells in all
(50 ``SDFHx1_ASAP7_75t_L``, 5 ``ICGx1_ASAP7_75t_L``, 50 ``TIELOx1_ASAP7_75t_L`` and 600 SLVT gates).
Every input of a cluster's spares, clock and scan enable included, is on the net
``spare_NN_tie_lo`` of its tie cell. The spare list (``spare_cells.txt``, handed over with the
views) gives each cell's name, master, place and cluster.

In run ``eco2_first`` the router moved 152 untouched nets besides the 50 tie nets, 124 of them
with a pin within 1 um of a spare. Clusters in empty parts of the core moved none, and clusters in
logic of 30 to 68% cell density up to 12 each. In run ``eco2_second`` each cluster therefore goes to
the window of 4.0 x 2.16 um with the least cell area within 5 um of its point, at a cost of 1% of
density for each micron of distance (``5_5_eco2_clusters.txt``). 37 of the 50 clusters moved, the
mean density of their windows fell from 0.44 to 0.25, and the moved nets fell to 113.

Routing
-------

The legalizer put every spare within 1.55 um of its cluster's place. Global routing added no net
to the 50 tie nets. Detailed routing of the whole die then took five iterations and ended with no
marker:

.. code-block:: text

    Completing 100% with 189 violations.
    Completing 100% with 126 violations.
    Completing 100% with 128 violations.
    Completing 100% with 28 violations.
    Completing 100% with 0 violations.

No pin lacked an access point (no DRT-1231), so the retry that routes the net at such a pin as
well was not exercised. ``make eco2-rerouted`` compares the DEF of release 1.1 with that of ECO 2:
163 nets differ, the 50 tie nets and 113 untouched nets that the router moved:

.. code-block:: text

    _00081_ _00462_ _00903_ _01281_ _01423_ _01453_ _01463_ _01839_ _02031_ _02033_ _02254_ 
    _02442_ _02466_ _02683_ _02904_ _03128_ _03208_ _03325_ _03328_ _03348_ _03349_ _03351_ 
    _03393_ _03752_ _03841_ _03846_ _03890_ _05326_ _05367_ _05415_ _06069_ _06070_ _07956_ 
    _08033_ _08293_ _08306_ _08307_ _08367_ _08447_ _08578_ _09616_ _25621_ _29330_ _30047_ 
    _30141_ _30482_ _30661_ _30704_ _30777_ _30990_ _30999_ _31006_ _31177_ _38004_ _43348_ 
    clknet_3_0__leaf_lane\[3\].u_lane.stage5_clk clknet_3_2_0_lane\[0\].u_lane.stage5_clk 
    clknet_3_2__leaf_u_tile_buffer.channel\[4\].u_write_gate.gated_clk 
    clknet_3_5__leaf_u_tile_buffer.channel\[0\].u_write_gate.gated_clk 
    clknet_4_10__leaf_lane\[1\].u_lane.stage3_clk clknet_4_5__leaf_lane\[0\].u_lane.stage3_clk 
    clknet_leaf_10_u_scheduler.gated_clk 
    lane\[0\].u_lane.compress$func$\/work\/release11\/rtl\/lamu_lane.v:286$12858.$result\[7\] 
    lane\[0\].u_lane.in_tag\[0\] lane\[2\].u_lane.neighbour_input\[11\] 
    lane\[3\].u_lane.compress$func$\/work\/release11\/rtl\/lamu_lane.v:286$12858.$result\[6\] 
    lane\[3\].u_lane.group2_product_input\[18\] net3400 net3405 net3417 net3419 net3426 net3469 
    net3503 net3679 net3742 net4015 net4194 net4386 net4506 net4553 net4591 net4643 net467 net4730 
    net4892 net4907 net4943 net4947 net4962 net5103 net5169 net5227 net5240 net5305 net5309 
    net5343 net5361 net5399 net5402 net6060 u_tile_buffer.channel\[2\].u_write_gate.enable 
    u_tile_buffer.set\[0\].bank\[0\].u_sram.read_data\[33\] 
    u_tile_buffer.set\[0\].bank\[0\].u_sram.read_data\[34\] 
    u_tile_buffer.set\[0\].bank\[4\].u_sram.read_data\[36\] 
    u_tile_buffer.set\[0\].bank\[4\].u_sram.read_data\[42\] 
    u_tile_buffer.set\[1\].bank\[2\].u_sram.read_data\[39\] 
    u_tile_buffer.set\[1\].bank\[2\].u_sram.read_data\[40\] 
    u_tile_buffer.set\[1\].bank\[2\].u_sram.read_data\[41\] 
    u_tile_buffer.set\[1\].bank\[5\].u_sram.read_data\[27\] 
    u_tile_buffer.set\[1\].bank\[5\].u_sram.read_data\[38\] u_window.rotated_rows\[106\] 
    u_window.rotated_rows\[81\] 

Distances and trial mapping
---------------------------

``make eco2-spares`` (``scripts/spare_reach.tcl``) reads the spare list, checks each entry against
the database, and measures from the centre of every placed standard cell (fill, taps and decaps
left out) to the nearest cluster centre.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Distance to the nearest cluster
     - Median
     - 99th percentile
     - Worst
   * - run ``eco2_first``, clusters at their points
     - 7.8 um
     - 15.6 um
     - 22.2 um
   * - run ``eco2_second``, clusters in the emptiest window
     - 8.4 um
     - 18.7 um
     - 25.8 um

The worst cell in both runs is ``hold6512`` at (55.2, 114.1) um, by the north edge beside the halo
cache, whose grid point falls on the cache's halo. In run ``eco2_second`` 2,579 of 49,644 cells
lie farther than 15 um from a cluster, and 302 farther than 20 um.

Each of ECO 1's 27 cells was then rebuilt, in the order of the ECO 1 cell report, from the nearest
cluster that still had the spares it needs. A gate that no cluster holds is built from several
spares of one cluster (AND4 as two NAND2 into a NOR2, OR5 as two NOR2 into a NAND2 and an OR2, NOR3
as an OR2 into a NOR2, AND3 as a NAND2 and an inverter into a NOR2, AO21 as an AOI22 with B on both
inputs and an inverter). A flip-flop takes the leaf net that its ECO 1 twin is on, which belongs to
the clock gate of the registers that it joins. Distances are from the ECO 1 cell's centre to the
farthest spare used. Every cell found a stand-in (run ``eco2_second``):

.. list-table::
   :header-rows: 1
   :widths: 28 10 30 8 24

   * - ECO 1 cell
     - Master
     - Spares
     - um
     - Clock leaf and gate
   * - ``u_register_file.bypass$_SDFF_PN0_``
     - SDFHx1
     - spare_17_flop
     - 9.4
     - ``clknet_1_1__leaf_u_register_file.threshold_clock`` behind ``u_register_file.u_threshold_gate.u_cell``
   * - ``eco1_bypass_load``
     - AND2x2
     - spare_17_and
     - 9.9
     - 
   * - ``eco1_bypass_output``
     - INVx1
     - spare_17_inv1
     - 9.2
     - 
   * - ``u_config_sync.cfg_bypass$_DFF_P_``
     - SDFHx1
     - spare_18_flop
     - 13.7
     - ``clknet_leaf_8_u_config_sync.capture_clock`` behind ``u_config_sync.u_capture_gate.u_cell``
   * - ``eco1_cfg_bypass_output``
     - INVx2
     - spare_17_inv2
     - 3.6
     - 
   * - ``lane[0].u_lane.bypass$_DFF_P_``
     - SDFHx1
     - spare_28_flop
     - 10.7
     - ``clknet_4_14__leaf_lane[0].u_lane.stage3_clk`` behind ``lane[0].u_lane.u_stage3_gate.u_cell``
   * - ``eco1_lane0_replace``
     - AND2x2
     - spare_28_and
     - 7.9
     - 
   * - ``eco1_lane0_scan``
     - INVx1
     - spare_28_inv1
     - 10.6
     - 
   * - ``lane[1].u_lane.bypass$_DFF_P_``
     - SDFHx1
     - spare_31_flop
     - 10.8
     - ``clknet_4_4__leaf_lane[1].u_lane.stage3_clk`` behind ``lane[1].u_lane.u_stage3_gate.u_cell``
   * - ``eco1_lane1_replace``
     - AND2x2
     - spare_38_and
     - 12.2
     - 
   * - ``eco1_lane1_scan``
     - INVx1
     - spare_31_inv1
     - 12.3
     - 
   * - ``lane[2].u_lane.bypass$_DFF_P_``
     - SDFHx1
     - spare_23_flop
     - 10.6
     - ``clknet_4_15_0_lane[2].u_lane.stage3_clk`` behind ``lane[2].u_lane.u_stage3_gate.u_cell``
   * - ``eco1_lane2_replace``
     - AND2x2
     - spare_24_and
     - 7.0
     - 
   * - ``eco1_lane2_scan``
     - INVx1
     - spare_23_inv1
     - 10.6
     - 
   * - ``lane[3].u_lane.bypass$_DFF_P_``
     - SDFHx1
     - spare_20_flop
     - 12.7
     - ``clknet_4_13__leaf_lane[3].u_lane.stage3_clk`` behind ``lane[3].u_lane.u_stage3_gate.u_cell``
   * - ``eco1_lane3_replace``
     - AND2x2
     - spare_11_and
     - 9.6
     - 
   * - ``eco1_lane3_scan``
     - INVx1
     - spare_20_inv1
     - 14.6
     - 
   * - ``eco1_address_high``
     - OR5x1
     - spare_15_nor1, spare_15_nor2, spare_15_nand1, spare_15_or
     - 4.3
     - 
   * - ``eco1_address_middle``
     - OR5x1
     - spare_05_nor1, spare_05_nor2, spare_05_nand1, spare_05_or
     - 18.6
     - 
   * - ``eco1_address_zero``
     - NOR3x1
     - spare_16_or, spare_16_nor1
     - 20.3
     - 
   * - ``eco1_write_n``
     - INVx1
     - spare_15_inv1
     - 4.4
     - 
   * - ``eco1_read_accept``
     - AND4x1
     - spare_16_nand1, spare_16_nand2, spare_16_nor2
     - 19.7
     - 
   * - ``eco1_read_threshold``
     - AND5x1
     - spare_06_nand1, spare_06_nand2, spare_06_nor1, spare_06_and
     - 26.3
     - 
   * - ``eco1_address_low_zero``
     - NOR3x1
     - spare_06_or, spare_06_nor2
     - 24.7
     - 
   * - ``eco1_read_identifier``
     - AND3x1
     - spare_25_nand1, spare_25_inv1, spare_25_nor1
     - 29.2
     - 
   * - ``eco1_read_bit8``
     - AO21x1
     - spare_15_aoi22, spare_15_inv2
     - 3.3
     - 
   * - ``eco1_read_bit0``
     - OR2x2
     - spare_25_or
     - 27.9
     - 

The read path cells stand 20 to 29 um from their stand-ins, because the nearest clusters' NAND2 and
NOR2 are used up by the first decoder cells.

Slack and checks
----------------

Sign-off gave +6.495 ps of setup slack at SS and +4.761 ps of hold slack at FF, as for release 1.1,
in runs ``eco2_second`` and ``release_1.2``. ``make eco2-slack`` takes release 1.1's worst endpoints
from its ``signoff`` run at SS and FF (the eight worst setup endpoints of each clock group and the
sixteen worst hold endpoints, 40 at each corner) and times the same endpoints in the ``signoff`` run
of ECO 2. In the checkout of run ``release_1.2``, where ``make signoff-eco1`` had rebuilt release
1.1, no slack moved by more than 0.2 ps. The worst of each group, in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Corner
     - Endpoint
     - Release 1.1
     - ECO 2
   * - SS setup
     - ``u_scheduler.target_tile_address[37]$_DFFE_PP_/D``
     - +6.5
     - +6.5
   * - SS setup
     - ``u_config_sync.u_core_reset_sync.stage1$_DFF_P_/D``
     - +552.7
     - +552.7
   * - SS setup
     - ``u_register_file.reg_rdata[4]$_SDFF_PN0_/D``
     - +1751.1
     - +1751.1
   * - SS hold
     - ``u_tile_buffer.channel[1].data[57]$_DFF_P_/SI``
     - +18.1
     - +18.1
   * - FF setup
     - ``u_merger.m_axi_wdata[20]$_DFFE_PP_/D``
     - +251.4
     - +251.5
   * - FF hold
     - ``u_fetcher.write1_data[50]$_DFFE_PP_/SI``
     - +4.8
     - +4.8

The largest changes were +0.2 ps of hold at ``u_tile_buffer.channel[1].data[4]`` and -0.1 ps of
setup at ``lane[2].u_lane.group4_sum[13]`` (SS), and +0.1 ps at seven AXI write-data endpoints and
one hold endpoint (FF). The spares load no net that these paths use, so the changes can come only
from the new wires of the 113 moved neighbours and the tie nets.

The floorplan check counts 6,120 scan flip-flops on 16 chains (381 to 398) and 50 spare flip-flops
off them, as in release 1.1. On a copy of the ECO 2 database in which ``spare_00_flop`` is renamed
``unchained_flop`` it fails with ``6120 of 6121 scan flip-flops on the chains``
(``make eco2-floorplan-case``). Scan shift passes through the 16 chains (1,660 cycles at 10 ns). The
SLVT share is 7.5% (3,744 of 50,205 logic instances), and every cell is on the approved list.

Times
-----

Each stage of ECO 2 in run ``release_1.2`` on eleven threads, from the time stamps of its results:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time
   * - ``eco2-route``: clusters, placement, tie-net routing and extraction
     - 9 min 53 s
   * - of which detailed routing (five iterations)
     - 5 min 59 s
   * - ``eco2-final``: fill, final report and GDS
     - 6 min 42 s
   * - ``eco2-views`` and their read-back
     - 12 min 38 s
   * - ``eco2-pair``: pair, read-back and faulty copies
     - 8 min 15 s
   * - whole ``signoff`` run of ``lamu_isp_eco2``
     - about 21 min
   * - own checks, re-routed nets and spare reach
     - 4 min 9 s

On the machine of run ``eco2_second``, also on eleven threads, detailed routing of the ECO took
22 min 21 s and the fill, final report and GDS 8 min 11 s.

Open points
-----------

- 113 untouched nets were re-routed, more than the tie nets themselves. Holding their wires (the
  router moves them while it repairs spacing at the new cells' pins) was not tried.
- Moving clusters to emptier windows cut the moved nets by a quarter but took the 99th percentile
  distance from 15.6 to 18.7 um.
- The DRT-1231 retry was not exercised.
