Runs
====

Each row is a run that decided something. The records beside this table give the tool's own lines,
the cause and the fix. Slack figures are at SS (0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, and rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 10 22

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``synth_first``
     - synthesis
     - +11.1
     - 0
     - not timed
     - not run
     - not run
     - 50,743 cells, 12,226 um2
   * - ``place_first``
     - placement, global route
     - -181.8
     - -28.7
     - +11.3 (ideal clocks)
     - 0
     - not run
     - core 224.64 x 112.32 um
   * - ``place_second``
     - placement
     - -39.5
     - -1.04
     - not timed
     - not run
     - not run
     - 49,219 cells, core 225.18 x 112.59 um
   * - ``back_second``
     - GDS, sign-off by group
     - -6.7 (routed)
     - -0.007
     - -0.07 (FF)
     - 0
     - 1 router marker, deck clean
     - 48,251 cells, core 224.64 x 112.32 um
   * - ``ir_grid``
     - grid rebuilt on ``back_second``
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - drop 2.03% (VDD) and 2.08% (VSS), estimate
   * - ``eco_first``
     - ECO round on ``back_second``
     - +15.3 (flow)
     - 0
     - +5.2
     - 0
     - 1 router marker
     - 131 cells changed
   * - ``release``
     - GDS, whole sign-off
     - +12.2 (routed)
     - 0
     - +3.5 (FF)
     - 0
     - 1 router marker, deck clean
     - 47,489 cells, core 224.10 x 112.05 um
   * - ``floorplan_gap``
     - GDS, whole sign-off
     - +9.0 (routed)
     - 0
     - +4.6 (FF)
     - 0
     - 0 router markers, deck clean
     - 47,475 cells, 2,248 hold buffers after the tree
   * - ``scan_order``
     - clock tree on ``floorplan_gap``
     - +0.10 (flow)
     - 0
     - +9.66 (flow)
     - not run
     - not run
     - 1,139 hold buffers after the tree
   * - ``eco_incremental``
     - ECO stage on ``floorplan_gap``
     - +10.7 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - 0 router markers
     - 239 nets routed again, 3 untouched nets moved
   * - ``closure_first``
     - ECO stage, stopped
     - +4.4 (routed)
     - 0
     - +2.4 (routed)
     - 0
     - DRT-1231 in the ECO stage
     - 1,139 hold buffers after the tree, 124 at global route
   * - ``closure``
     - GDS, whole sign-off, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - 49,617 placed cells, 1,267 hold buffers in all
   * - ``views``
     - views of ``closure`` read back
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - LEF, GDS, cell list, SDC and Liberty read back, models within 8 ps after their limits
   * - ``release_1.0``
     - GDS, views read back, whole sign-off with the release bars, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - release 1.0, the layout of ``closure``
   * - ``eco1_first``
     - ECO 1 on the ``release_1.0`` database, GDS, views read back, whole sign-off of
       ``lamu_isp_eco1``, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - 27 cells added, 0 moved, 85 nets re-routed (70 changed)
   * - ``release_1.1``
     - release 1.0 rebuilt, ECO 1, GDS, views read back, whole sign-off of ``lamu_isp_eco1`` with
       the release bars, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - release 1.1, the layout of ``eco1_first``
   * - ``pair_first``
     - timing-model pair from the ``release_1.1`` database, read back
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - inputs matched only without the driver, which hides up to 15.7 ps at SS
   * - ``pair_second``
     - the pair with the sign-off driver on the data inputs, read back, faulty copies
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - every check within 8.7 ps optimistic and 9.6 ps pessimistic at SS
   * - ``eco2_first``
     - ECO 2 on the ``release_1.1`` database, clusters at their grid points, quick sign-off
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers
     - 705 cells added, 0 moved, 152 neighbours moved by the router
   * - ``eco2_second``
     - ECO 2 with clusters in the emptiest window, GDS, whole sign-off of ``lamu_isp_eco2`` with
       ``--record``, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - 705 cells added, 0 moved, 113 neighbours moved by the router
   * - ``ci_order``
     - ``.ci/run`` on clean clones before and after the CI targets were reordered
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 33 min 5 s before, 26 min 28 s after (``runs/ci.rst``)
   * - ``release_1.2``
     - releases 1.0 and 1.1 rebuilt, ECO 2, GDS, views and model pair read back, whole sign-off of
       ``lamu_isp_eco2`` with the release bars, SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - release 1.2, the layout of ``eco2_second``
   * - ``ci_alone``
     - ``.ci/run`` on a clean clone, alone on the machine of run ``release_1.2``
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - passed in 17 min 8 s (``runs/ci.rst``)
   * - ``eco3_first``
     - ECO 3 on the release 1.2 database from 17 spares, five attempts of edit, cut, scratch route
       and splice (``runs/eco3.rst``)
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, no new rule marker in the region of the edit
     - 0 cells added or moved, 40 nets re-routed, the edit list; masks M1 to M4 and V1 to V3
   * - ``eco3_record``
     - whole sign-off of ``lamu_isp_eco3`` with ``--record`` on the database of ``eco3_first``,
       SIGNOFF PASS
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - rows of ``lamu_isp_eco3`` in ``runs/signoff.csv``
   * - ``eco3_signoff``
     - whole sign-off of ``lamu_isp_eco3`` on the same build, record check included
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - SIGNOFF PASS, 31 passed; 40 nets re-routed, 0 cells added or moved
   * - ``ci_eco3``
     - ``.ci/run`` on a clean clone with the ECO 3 bench, alone on the machine
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - passed in 17 min 32 s (``runs/ci.rst``)
   * - ``order_record``
     - ``signoff --only timing --record`` of ``lamu_isp_eco2`` with the crossing-order bound, on the
       release 1.2 database rebuilt from an empty build
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - not run
     - not run
     - timing rows of ``lamu_isp_eco2``; the six ordered crossings meet 400 ps, worst +9.7 at SS
       (``runs/crossing_order.rst``)
   * - ``order_signoff``
     - ``make signoff-eco2`` with the release bars on that database, crossing-order bound included
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - SIGNOFF PASS, 31 passed; every own check passed, the six ordered crossings meet 400 ps
   * - ``order_rebuild``
     - every database from an empty build in a new checkout: releases 1.0 to 1.2 on eleven threads,
       ECO 3 on seven (``runs/crossing_order.rst``)
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers
     - ECO 2 layout dump equal to run ``release_1.2``'s; ECO 3 in five attempts, 40 nets changed
   * - ``order_eco2_signoff``
     - ``make signoff-eco2`` with the release bars on that database, on four threads
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - SIGNOFF PASS, 31 passed; every own check passed, the six ordered crossings meet 400 ps
   * - ``order_eco3_record``
     - whole sign-off of ``lamu_isp_eco3`` with ``--record`` and the crossing-order bound, on the ECO 3
       database of ``order_rebuild``
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - SIGNOFF PASS, 30 passed; timing rows of ``lamu_isp_eco3``; the six ordered crossings meet 400
       ps, worst +9.6 at SS
   * - ``order_eco3_signoff``
     - ``make signoff-eco3`` with the release bars on the same databases, crossing-order bound included
     - +6.5 (routed)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers, deck clean
     - SIGNOFF PASS, 31 passed; every own check passed, the six ordered crossings meet 400 ps
