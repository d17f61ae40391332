Release 1.0 run
===============

The release run went from a clean clone of commit ``a937171``, the release 1.0 commit, with
``build/`` empty, in one piece, on eleven threads::

    make signoff SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11

It took the frozen RTL through synthesis, floorplan, placement with scan stitching, the clock tree
with the chains regrouped by leaf net, global and detailed routing, the ECO stage, fill and GDS,
built the hand-off views and read each back, ran the whole ``signoff`` run with the release bars in
both modes at both corners, and then the own checks. It ran from 18:18 to 20:39, 141 minutes in all, beside a run
of ``.ci/run`` at low priority for its first half hour. Slack, power and IR figures rest on the SRAMs'
typical-only views and are estimates.

The release commit changed no input of the flow after run ``closure`` (commit ``2540878``). Every
stage reached the same figures, and the routed database gave the same layout as run ``closure``.
Only the names of the nets of four function calls in the filter lanes differ, because Yosys names
them after the source file's path in the checkout. The layout dump of ``scripts/layout_dump.tcl`` is
the same for both databases, so ``runs/routed.png`` shows the release.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Stage
     - Ended
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     - 18:23
     - not timed
     - not timed
     - 47,475 cells
   * - placement
     - 18:42
     - not timed
     - not timed
     - 16 chains stitched
   * - clock tree and repair
     - 18:49
     - +0.10
     - +9.66
     - chains regrouped by leaf net
   * - global route and repair
     - 18:59
     - +0.28
     - +10.03
     - no overflow
   * - detailed route, extracted
     - 19:21
     - +4.40
     - +2.39
     - no marker
   * - ECO stage, extracted
     - 19:58
     - +6.53
     - +4.76
     - changed nets stopped on DRT-1231, then every net routed, no marker
   * - views
     - 20:08
     -
     -
     - GDS, LEF, three Liberty models, netlist, three SPEF, six SDC, pin order, cell list
   * - views read back
     - 20:17
     -
     -
     - every read-back passed (``runs/views.rst``)
   * - ``signoff``
     - 20:37
     -
     -
     - SIGNOFF PASS with the release bars
   * - own checks
     - 20:39
     -
     -
     - cell list, SLVT, floorplan, scan shift, clock report, four-state, feed points

The ECO stage stopped on the same DRT-1231 as in run ``closure`` and ran again with every net
routed::

    [ERROR DRT-1231] Pin u_register_file.height\[4\]$_DFF_P_/D does not have access point
    eco: every signal wire removed
    eco: 50223 nets to route
    worst slack max 6.53
    worst slack min 4.76

Views
-----

The read-back of the views gave the same results as run ``views`` on the closure database, and
the Liberty models, the abstract and the constraint files are byte for byte those of that run::

    abstract read-back: 555 ports, each once with its direction, on its edge in order at the database's place
    abstract read-back: keep-out   0.0% obstructed on M4 (kept free)
    abstract read-back: keep-out 100.0% obstructed on M5 (used by the block)
    layout read-back: every master of the netlist placed as often in the GDS, outline and keep-out as in the abstract
    timing read-back: every port check at SS within 8.0 ps of the block after the model's known terms
    timing read-back: every port check at FF within 8.0 ps of the block after the model's known terms
    constraints read-back: 555 ports of func at SS within 0.5 ps of the mode's own file
    constraints read-back: 555 ports of shift at FF within 0.5 ps of the mode's own file

The rebuilt cell lists matched those handed over. The table of model against block is in
``runs/views.rst``.

Sign-off
--------

The whole ``signoff`` run with the release bars ended::

    figures: bench_tile_cycles=543 synth_cells=47475 die_area_um2=27084 core_area_um2=25110 cell_area_um2=7035.8
      wire_length_um=3.0897e+05 power_mw=109.64 period_ns=0.943 setup_slack_ns=0.006534 hold_slack_ns=0.004756
      timed_endpoints=27218 exceptions=18 excepted_endpoints=1388 max_delays_ns=0.943
    SIGNOFF PASS lamu_isp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check's items read as in run ``closure`` except those of the changed testbench and the
record. The bench runs hold ``rst_n`` low for a different share of their time, and in coverage the
exclusion of the latency check's line took 2 points, so every branch is now covered. The record
check compared every figure with ``runs/signoff.csv``, written from the closure build, and found each
equal. The lock check compared the project's copy with the locked
limits, because the clone stood beside them. Antenna reads N/A because the kit has no antenna rules.
The own checks passed::

    check_cells: PASS
    check_slvt: 3144 of 49523 logic instances are SLVT, 6.3%
    scan shift PASS: 16 chains, 6114 flip-flops, 1656 cycles at 10 ns, 93 s
    clock report slow: 0 items missed
    clock report fast: 0 items missed
    FOURSTATE PASS
    SIGNOFF PASS lamu_isp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - setup WNS, ``func`` at SS, TT, FF
     - +6.5, +172.6, +250.5 ps
     - 0
   * - hold WNS, ``func`` at SS, TT, FF
     - +18.1, +13.4, +4.8 ps
     - 0
   * - setup WNS, ``shift`` at SS
     - +552 ps
     - 0
   * - port-register skew, ``clk`` at SS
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
     - 0
     - 0
   * - placed logic cells, cell area
     - 49,617, 7,036 um2
     -
   * - wire length
     - 308,970 um
     -
   * - tile time
     - 543 cycles
     - 600
   * - mutants
     - 96.7% and 95%
     - 85% and 70%
   * - coverage, lines and branches
     - 100% and 100%, 2 points excluded
     - 90%

Not checked
-----------

The faulty copies of ``views-check-cases`` were run in run ``views`` on the closure database, not in
this run. ``runs/signoff.csv`` was not renewed, because every recorded figure was equal.
