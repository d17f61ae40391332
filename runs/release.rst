Release run
===========

The frozen RTL was taken from a clean clone of commit ``1b741b3`` through the whole flow on seven
threads, with ``build/`` empty at the start::

    make final FLOW_CORES=7

The run was stopped once routing had ended, the clone was moved to the later commits that changed
only the ECO stage (``01b421f`` and ``33c4b63``), and ``make final`` went on from the ECO stage, as
its stage key required. The whole ``signoff`` run then came from ``make signoff`` in the same clone
on commit ``c5ba550``. Slack figures rest on the SRAMs' typical-only views and are estimates.

Flow
----

Synthesis gave 47,489 instances with 6,114 flip-flops and 50 clock gates, 6,665 um2 of cells after
the scan swap and 6,099 um2 of macros. The outline derived from them is a die of 232.74 x 116.37 um
and a core of 224.10 x 112.05 um.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - 0.00
     - not timed
     - 11 minutes of global placement
   * - clock tree and repair
     - +0.13
     - +9.76
     - 2,291 hold buffers
   * - global route and repair
     - +0.21
     - above 0
     - no overflow, 16.2% usage, 385,271 um, 186 hold buffers
   * - detailed route, extracted
     - +6.21
     - +2.43
     - 38 minutes, one marker
   * - ECO round, extracted
     - +12.21
     - +3.60
     - 2 buffers for slew, 1 cell resized, 17 hold buffers, 42 minutes of routing
   * - final report
     - +12.21
     - +3.60
     - 53% utilization of the core

Global routing used at most 30.5% of M2 and 0.5% of M7 and no track of M8 or M9::

    M2              537150        163890           30.51%             0 /  0 /  0
    M7              447818          2038            0.46%             0 /  0 /  0
    Total          3275773        529153           16.15%             0 /  0 /  0

The routing marker
------------------

Detailed routing left one marker, in the same place as in run ``back_second``::

    violation type: Metal Spacing
        srcs: net:u_fetcher.cache_read_data\[0\] inst:u_tile_buffer.set\[1\].bank\[0\].u_sram.u_macro
        bbox = (47.5090, 86.4000) - (47.5980, 86.4480) on Layer M4

The ECO round routed every net again with a blockage over the marker. The router then put the wire
into the blockage (two shorts against it) and left the spacing marker as it was. The cause lies in
the floorplan: the halo cache (x 47.574 to 64.294 um, y 86.4 to 108.0 um) sits directly on top of
pong bank 0, whose top edge is at y = 86.4 um, and the cache's lowest pin, ``rd_out[0]`` on the M4
left edge, lies within the M4 spacing of the bank's obstruction. Every wire to that pin breaks the
rule. The fix is a gap between the two macros in ``flow/macros.tcl``, which reruns the flow from
the floorplan and was not done in this run. The ECO blockage does not help, and stays only because
this run used it.

Sign-off
--------

``make signoff`` built the views (GDS, LEF, Liberty at SS, TT and FF each in its own session,
netlist, SPEF, SDC, pin order and cell list) and ran the whole ``signoff`` run with both modes at
both corners, then the own checks. Its verdict was FAIL only because four rows of the open items no
longer had anything under them (slack, electrical, IR drop and the record)::

    SIGNOFF FAIL lamu_isp (not signed off): 23 passed; failed: ir, slack, electrical, record; open: routing

With those rows removed, a second whole run on the same database (``signoff run
signoff/lamu_isp.toml -j 14 --record``, commit ``e738344``) wrote ``runs/signoff.csv``. Lines from
the run::

    pass 0.012206 ns (at least 0), u_config_sync.cfg_dst_stride[6]$_DFF_P_/QN to u_merger.row_offset[27]$_SDFFE_PN0P_/D
    pass 0.003528 ns (at least 0), m_axi_rdata[121] to u_fetcher.beat_data[121]$_DFF_P_/D
    pass 2.0847 % (at most 3), 14.6 mV at u_tile_buffer.set[0].bank[3].u_sram.u_macro (12.68, 12.576)
    pass 1.9601 % (at most 3), 13.7 mV at u_tile_buffer.set[0].bank[5].u_sram.u_macro (116.036, 12.96)
    fail 1 in routing/violations.txt: inst:u_tile_buffer.set[1].bank[0].u_sram.u_macro and u_fetcher.cache_read_data[0] at 47.553 86.424 um

The setup figure is the worst of the functional mode at SS, and the hold figure the worst at FF,
on an AXI read-data input. Power on the workload is 109.7 mW, 87.0 mW of it in the SRAMs. The
lock check reads N/A in the clone, which has no locked copy beside it.

The own checks after the run passed: the approved list on the synthesized, post-tree and routed
netlists, the SLVT share (3,113 of 50,771 logic instances, 6.1%), the floorplan check on the routed
database (16 chains of 380 to 397 flip-flops), the scan shift simulation (16 chains, 1,656 cycles at
10 ns), the SRAM clock lead at SS and FF, the four-state simulation and the feed points, which equal
the committed ones.
