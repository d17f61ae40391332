ECO 1: replacement bypass on the release 1.0 layout
===================================================

ECO 1 adds BYPASS (THRESHOLD bit 8) and revision 0x0101 to the routed database of release 1.0. The
stage ``eco/eco1.tcl`` (``make eco1-route``) starts from the release 1.0 ``6_final.odb``, edits the
netlist at the changed registers' pins, places the new cells in free sites with every 1.0 cell
locked, and routes only the changed nets. ``make eco1-final`` then runs the release 1.0 fill, final
report and GDS steps on it, and ``make signoff-eco1`` adds the views, their read-back, the whole
``signoff`` run of ``lamu_isp_eco1`` and the own checks.

The stage was first run on the release 1.0 database of run ``release_1.0`` on eleven threads (run
``eco1_first``), and then, unchanged, in the release run ``release_1.1`` (run record "Release 1.1 run")
from a clean checkout. Both gave the same cells, places, nets and figures. Slack, power and IR
figures rest on the SRAMs' typical-only views and are estimates.

Gate position
-------------

Before the edit, the release 1.0 slack was read in the sign-off set-up of run ``release_1.0``
(``scripts/slack_table.tcl``). At SS the D pins of the four ``replace_centre`` registers had +84.1,
+88.7, +98.1 and +138.9 ps of setup slack, and the centre select that ``replace_centre`` drives had
+233 ps or more (lane 0: +337.7 ps at ``low_carry``). The gate therefore went in front of the D pin,
where it loads one pin and the patched RTL reads ``replace_centre <= replace_input & ~bypass``. The
fallback of forcing the stage-4 deviation to zero was not needed.

Cells added
-----------

The stage added 27 cells and removed, moved or resized none. Places are the lower left corner in um
(``5_5_eco1_cells.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Cell
     - Master
     - Place and purpose
   * - ``u_register_file.bypass$_SDFF_PN0_``
     - SDFHx1 (LVT)
     - 51.03, 49.68, BYPASS, on THRESHOLD's gated clock leaf
   * - ``eco1_bypass_load``, ``eco1_bypass_output``
     - AND2x2, INVx1
     - beside it, load with reset and ``config_bypass``
   * - ``u_config_sync.cfg_bypass$_DFF_P_``
     - SDFHx1 (LVT)
     - 59.83, 49.68, captured BYPASS, on the capture gate's leaf
   * - ``eco1_cfg_bypass_output``
     - INVx2
     - 61.18, 49.41, drives ``cfg_bypass`` to the four lanes
   * - ``lane[0..3].u_lane.bypass$_DFF_P_``
     - SDFHx1 (LVT)
     - (170.48, 74.79), (83.86, 94.50), (182.79, 53.46), (114.26, 60.48), on each lane's stage-3 leaf
   * - ``eco1_lane0..3_replace``
     - AND2x2
     - at each ``replace_centre``: (185.98, 73.44), (104.27, 101.79), (196.29, 39.15), (131.49, 32.94)
   * - ``eco1_lane0..3_scan``
     - INVx1
     - beside each lane's flip-flop, the inverting chain link
   * - ``eco1_address_high``, ``_middle``, ``_zero``, ``_low_zero``, ``eco1_write_n``,
       ``eco1_read_accept``, ``eco1_read_threshold``, ``eco1_read_identifier``
     - OR5x1 (2), NOR3x1 (2), INVx1, AND4x1, AND5x1, AND3x1
     - 14.4 to 17.0, 46.4 to 49.1, beside ``reg_rdata``: an accepted read of word 13 and of word 0
   * - ``eco1_read_bit8``, ``eco1_read_bit0``
     - AO21x1, OR2x2
     - in front of the D pins of ``reg_rdata[8]`` and ``reg_rdata[0]``

The gates are RVT. The register file's reset is found as the second input of the AND gate that
loads THRESHOLD[7], and the stage stops if that gate is not an AND2 of ``reg_wdata[7]``.

Scan chains
-----------

Each new flip-flop takes the SI of the link that leaves a THRESHOLD or cfg_threshold neighbour, and
the flip-flop that followed takes the new flip-flop's output through one inverter, so no chain
changes its polarity. The register-file and capture bits use the inverters that drive
``config_bypass`` and ``cfg_bypass``, and each lane bit has its own::

    eco: u_register_file.bypass$_SDFF_PN0_ joins the chain between u_register_file.threshold\[7\]$_SDFF_PN0_ and u_register_file.threshold\[2\]$_SDFF_PN0_
    eco: u_config_sync.cfg_bypass$_DFF_P_ joins the chain between u_config_sync.cfg_threshold\[7\]$_DFF_P_ and u_config_sync.cfg_height\[4\]$_DFF_P_
    eco: lane\[0\].u_lane.bypass$_DFF_P_ joins the chain between lane\[0\].u_lane.threshold\[7\]$_DFF_P_ and lane\[0\].u_lane.threshold\[5\]$_DFF_P_

Chain 15 (``reg_clk``) grew from 397 to 398 and five ``clk`` chains by one each, so chains 0 to 14
hold 381 or 382 flip-flops (5,722 in all). The floorplan check traced 16 chains, each in one
domain, none inverting, and the scan shift simulation of the routed netlist passed every chain
(1,660 cycles at 10 ns).

Routing
-------

The edit changed 70 nets: the new nets, the nets whose loads moved (the old ``replace_input`` and
``reg_rdata`` D nets, the anchors' chain links), and the nets that gained a load (six clock leaf
nets, the scan-enable nets of the anchors, the register file's reset, ``reg_req``, ``reg_we``,
``reg_wdata[8]``, twelve address bits and the acknowledge). Only those lost their wires. Global
routing took no other net, and detailed routing converged in four iterations::

    eco: 27 cells added
    eco: 70 changed nets, 70 nets to route
    [INFO DRT-0199]   Number of violations = 316.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:44:59, elapsed time = 00:11:20, memory = 10271.08 (MB), peak = 11603.89 (MB)

The router stopped on no pin without an access point (DRT-1231), so the retry that routes such a
pin's net as well was not used. Compared net by net with the release 1.0 DEF
(``scripts/rerouted_nets.py``), 85 nets differ: the 70 changed nets and 15 neighbours that the router
moved to clear its markers, all near new cells::

    _00072_  _00212_  _02259_  _02506_  _02949_  _03016_  _03017_  _09182_
    clknet_4_3__leaf_lane[1].u_lane.stage3_clk  config_dst_addr[35]
    lane[0].u_lane.replacement_input[8]  net3615  net3723  net3780  net4747

``signoff``'s frozen check counts the same 85 re-routed nets against the goal of 90 (70 changed and
an allowance of 20), 27 cells added against 27, and no cell moved, removed or resized. The moved
clock net is a leaf of lane 1's stage-3 tree beside the leaf that the lane's new flip-flop joined.

Timing
------

The edit needed no repair. Every ECO endpoint met setup and hold at both corners, with placement
parasitics after legalization (hold +16.4 ps or more) and with the stage's own extraction after
routing (+16.0 ps or more), so no cell was added beyond the 27. The stage has no repair step: it
reports these endpoints (``5_5_eco1_endpoints.txt``) and stops with FLW-0108 if any of them misses,
so that repair can be added at those pins alone. With the bound raised to 100 ps of setup in a
scratch copy, it stopped after legalization on the four ``replace_centre`` pins::

    [ERROR FLW-0108] eco: 4 ECO endpoints miss timing placed, placement parasitics

The table gives sign-off's slack (``scripts/slack_table.tcl`` on the ``signoff`` runs of release 1.0
and of ``lamu_isp_eco1``), setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Endpoint
     - SS setup 1.0
     - SS setup 1.1
     - FF hold 1.0
     - FF hold 1.1
   * - ``u_scheduler.target_tile_address[37]`` (1.0 worst setup)
     - +6.5
     - +6.5
     -
     -
   * - ``lane[0].u_lane.group1_sum[13]``
     - +8.8
     - +8.2
     -
     -
   * - ``lane[1].u_lane.replacement[11]``
     - +10.4
     - +10.2
     -
     -
   * - ``lane[0].u_lane.replacement[11]``
     - +11.9
     - +11.3
     -
     -
   * - ``u_fetcher.write1_data[50]`` SI (1.0 worst hold)
     -
     -
     - +4.8
     - +4.8
   * - ``lane[1].u_lane.group_carry_word[17]`` SI
     -
     -
     - +5.6
     - +5.1
   * - ``lane[1].u_lane.stage5_centre_product[18]``
     -
     -
     - +6.3
     - +6.3
   * - ``replace_centre`` D, lanes 0 to 3
     - +84.1, +88.7, +98.1, +138.9
     - +52.9, +62.1, +66.3, +101.3
     - +21.8, +22.6, +10.6, +34.7
     - +28.3, +29.7, +24.0, +36.0
   * - ``reg_rdata[8]`` and ``reg_rdata[0]`` D (SS on ``reg_clk``)
     - +1832.2, +1868.1
     - +1771.1, +1809.3
     - +58.3, +54.9
     - +29.8, +31.1
   * - new flip-flops, D
     - new
     - +594.6 or more
     - new
     - +17.3 or more
   * - new chain links, SI of the new flip-flops and of their followers
     - new
     - +691.1 or more
     - new
     - +16.0 or more

The worst setup and hold of the design are unchanged at +6.5 ps (SS) and +4.8 ps (FF). Two lane
endpoints lost 0.5 to 0.6 ps, next to the moved neighbours.

Times
-----

In run ``eco1_first`` the ECO stage took 19 minutes (pin access 5, routing 11), fill, final report
and GDS 9, the views and their read-back 18, and the whole ``signoff`` run 20. The times of the
release run are in the run record "Release 1.1 run".

Not checked
-----------

The 15 moved neighbours were not held in place: keeping every other wire by making each held net
special in a scratch session from the DEF was not tried. The stage has no repair step, and a repair
limited to the ECO's endpoints (buffers and same-footprint swaps) was neither written nor run. The
retry on DRT-1231 (``eco/eco.mk``) has not been exercised, because no attempt stopped on it.
