Run with the macro gap
======================

The halo cache was raised from the top edge of pong bank 0 to the next 2.16 um step above it, by the
spacing rule in *Lamu-ISP Specification*, section Floorplan. The run went from a clean clone of
commit ``09da802`` with ``build/`` empty, on ten threads, through the whole flow, the views, the
whole ``signoff`` run and the own checks::

    make signoff FLOW_CORES=10 SIGNOFF_CORES=10

It ran in one piece from 10:07 to 11:49. Its ECO stage still routed every net again. The run was a
trial for the release, since the reordering of the scan chains and the routing-only ECO stage came
after its commit.

Routing
-------

Detailed routing ended clean in 19 minutes, where the release run had kept one M4 spacing marker at
the halo cache's lowest pin::

    [INFO DRT-0199]   Number of violations = 0.

The ``signoff`` run's routing check passed every item of its own, and failed only because the
pending row for the old marker judged nothing any more::

    FAIL  routing      5 of 6 items passed, 770 s
            fail pending/*: nothing fails under the pending row lamu_isp:routing: remove the row

The verdict was therefore SIGNOFF FAIL with 27 checks passed, and the row was removed.

Floorplan check
---------------

The floorplan check now holds every signal pin of every macro, extended by one M5 pitch where it
lies on its macro's edge, to 0.072 um from any other macro. On this run's placed database::

    PASS  macro_spacing          closest pin halo_cache/rd_out[0] 2.208 um from bank10, at least 0.072 um

To see it fail, ``tests/cases/floorplan_stacked_cache.tcl`` lowered the halo cache in a copy of that
database onto the top edge of the bank below it, where the release run had it::

    FLOW_RESULTS=... STACKED_DB=stacked.odb openroad -exit tests/cases/floorplan_stacked_cache.tcl
    FLOW_RESULTS=... PLACED_DB=stacked.odb openroad -exit scripts/check_floorplan.tcl
    FAIL  macro_spacing          1 pins too close, such as halo_cache/rd_out[0] 0.048 um from bank10

The first version of the check also held supply pins to the rule and failed on this run's own
placement (``bank01/VSS 0.068 um from bank10``, where two banks abut back to back). Supply pins are
joined from above by vias, and no M4 wire leaves them, so the check now skips them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``release``
     - ``floorplan_gap``
   * - router markers after the ECO stage
     - 1
     - 0
   * - setup WNS at SS (ps), whole ``signoff``
     - +12.2
     - +9.0
   * - hold WNS at FF (ps), whole ``signoff``
     - +3.5
     - +4.6
   * - port-register skew at SS (ps)
     - 23.7
     - 31.8 (limit 47.2)
   * - clock-pin slew at TT (ps)
     - 37.3
     - 55.0 (limit 60)
   * - hold buffers after the tree
     - 2,291
     - 2,248
   * - wire length (um)
     - 306,888
     - 307,151
   * - IR drop, worst rail
     - 2.08%
     - 2.08%
   * - power on the workload (mW)
     - 109.7
     - 109.7

The clock-pin slew rose to 55 ps at ``u_merger.completed_rows[3]``, within the limit of 60 ps. The
ECO stage of this run removed every wire, the clock nets' too, and routed them again, so the tree's
leaf wires are not those of the routing stage. Slack and power rest on the SRAMs' typical-only
views and are estimates. The own checks all passed: approved cells in the three netlists, SLVT
share, floorplan with the macro spacing, scan shift through the 16 chains, SRAM clock lead,
four-state simulation and feed points.
