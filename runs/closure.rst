Closure run
===========

The closure run went from a clean clone of commit ``2540878`` with ``build/`` empty, in one piece,
on eleven threads::

    make signoff FLOW_CORES=11 SIGNOFF_CORES=11

It took the frozen RTL through synthesis, floorplan, placement with scan stitching, the clock tree
with the chains regrouped by leaf net, global and detailed routing, the ECO stage, fill and GDS,
built the views, ran the whole ``signoff`` run with both modes at both corners, and then the own
checks. It ran from 13:35 to 15:43. Slack and power figures rest on the SRAMs' typical-only views
and are estimates.

Flow
----

The stages gave:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - not timed
     - not timed
     - 12 minutes of global placement, 16 chains stitched
   * - clock tree and repair
     - +0.10
     - +9.66
     - 2,916 links between leaf nets before the regrouping and 730 after, 1,139 hold buffers
   * - global route and repair
     - +0.28
     - +10.03
     - no overflow, 16.25% usage, 124 hold buffers
   * - detailed route, extracted
     - +4.40
     - +2.39
     - 22 minutes, no marker
   * - ECO stage, extracted
     - +6.53
     - +4.76
     - 102 cells changed, 4 hold buffers, every net routed again in 16 minutes, no marker

The ECO stage routed the 179 changed nets first and stopped on DRT-1231, as in run
``closure_first``, and the flow ran it again with every net routed (``runs/eco_incremental.rst``)::

    [ERROR DRT-1231] Pin u_register_file.height\[4\]$_DFF_P_/D does not have access point
    eco: every signal wire removed
    eco: 50223 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 6.53
    worst slack min 4.76


Sign-off
--------

The whole ``signoff`` run with both modes at both corners ended::

    SIGNOFF PASS lamu_isp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` of run ``release`` and passed. A
second whole run on the same build with ``--record`` then wrote the committed ``runs/signoff.csv``.
The lock check compared the project's copy with the locked limits, because the clone stood beside
them. Antenna reads N/A because the kit has no antenna rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - setup WNS, func at SS
     - +6.5 ps
     - 0
   * - hold WNS, func at FF and SS
     - +4.8 ps and +18.1 ps
     - 0
   * - setup WNS, shift at SS
     - +552 ps
     - 0
   * - port-register skew, clk at SS
     - 32.0 ps
     - 47.2 ps
   * - clock-pin slew at TT
     - 49.1 ps
     - 60 ps
   * - static IR drop, VSS and VDD
     - 2.08% and 1.96%
     - 3%
   * - power on the workload
     - 109.6 mW, 87.0 mW in the SRAMs
     -
   * - DRC markers beyond a stock block's
     - 0 (48,076 in rules that stock blocks break too)
     - 0
   * - placed cells, cell area
     - 49,617, 7,036 um2 (52.7% of the core)
     -
   * - wire length
     - 308,970 um
     -
   * - mutants, coverage
     - 96.7% and 95%, 100% of lines and 99.7% of branches
     - 85% and 70%, 90%

Power and IR drop rest on the SRAMs' typical-only views and the Liberty power of the macros, and
are estimates, as are the slack figures of paths that touch the SRAMs.


Worst paths
-----------

The worst setup path at SS in functional mode runs from the synchronized configuration into the
scheduler's tile address (clock network lines left out)::

    Startpoint: u_config_sync.cfg_height[12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_scheduler.target_tile_address[37]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0199    0.0012    0.2912 ^ u_config_sync.cfg_height[12]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         3    4.2998    0.0450    0.0791    0.3703 ^ u_config_sync.cfg_height[12]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         ...
         1    0.6483    0.0217    0.0418    1.1137 ^ _81389_/Y (AND3x1_ASAP7_75t_R)
         1    0.6046    0.0117    0.0170    1.1307 ^ _81396_/Y (AO21x1_ASAP7_75t_SL)
                        0.0117    0.0000    1.1307 ^ u_scheduler.target_tile_address[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            1.1307   data arrival time

                                  0.9430    0.9430   clock clk (rise edge)
                        0.0148    0.0006    1.1703 ^ u_scheduler.target_tile_address[37]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.1423   clock uncertainty
                                  0.0190    1.1613   clock reconvergence pessimism
                                 -0.0241    1.1373   library setup time
                                            1.1373   data required time
    -------------------------------------------------------------------------------------
                                            1.1373   data required time
                                           -1.1307   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0065   slack (MET)

The worst hold path at FF is a scan link between the merger and the fetcher, which the regrouping
left between two leaf nets, with its two hold buffers::

    Startpoint: u_merger.m_axi_awaddr[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fetcher.write1_data[50]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                        0.0144    0.0024    0.1605 ^ u_merger.m_axi_awaddr[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.0918    0.0131    0.0287    0.1892 v u_merger.m_axi_awaddr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6576    0.0052    0.0142    0.2033 v hold6537/Y (BUFx2_ASAP7_75t_R)
         1    1.1863    0.0064    0.0124    0.2158 v hold5825/Y (BUFx2_ASAP7_75t_R)
                        0.0064    0.0002    0.2159 v u_fetcher.write1_data[50]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)
                                            0.2159   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                        0.0158    0.0028    0.2043 ^ u_fetcher.write1_data[50]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                                  0.0080    0.2123   clock uncertainty
                                 -0.0077    0.2046   clock reconvergence pessimism
                                  0.0066    0.2112   library hold time
                                            0.2112   data required time
    -------------------------------------------------------------------------------------
                                            0.2112   data required time
                                           -0.2159   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0048   slack (MET)


Own checks
----------

The own checks after the run passed: the approved list in the synthesized, post-tree and routed
netlists, the SLVT share (3,144 of 49,523 logic instances, 6.3%), the floorplan check on the routed
database with the macro spacing (closest pin 2.208 um from the next macro) and the 16 chains, the
scan shift simulation through 16 chains (1,656 cycles at 10 ns), the SRAM clock lead (64.9 to 91.7 ps at SS, 33.0 to 46.5 ps at FF),
the four-state simulation and the feed points, which equal the committed ones. ``make signoff`` then
found SIGNOFF PASS on the log's last line and ended with status 0.

