ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``, run by ``make eco`` between routing and the final stage) was
developed on the routed database of run ``back_second``, in that run's own work tree. It reads
``5_3_fillcell.odb``, extracts it with the kit's rules at both corners, repairs electrical, setup
and hold misses with the approved cells, routes and fills again, and writes ``5_route.odb`` for
the final stage. The scan-enable slew miss of that database was left as it was, since the flow
now buffers ``scan_en`` during placement.

First attempt
-------------

The first version removed the wires of the changed nets only and ran detailed routing on the
routed database. The router assigned tracks to every net again while the old wires stayed in
place, and reported 1,302,217 violations at the end of its first iteration::

    [INFO DRT-0184] Done with 205140 vertical wires in 9 frboxes and 141068 horizontal wires in 5 frboxes.
        Completing 100% with 1302217 violations.

The run was stopped. The stage now removes every signal wire after the repair and routes all nets
again from the global-route guides.

Second attempt
--------------

Five threads. Repair changed 131 cells (4 resized for setup, 21 hold buffers, one buffer for a slew
miss, and the cells that legalization moved), and detailed routing took 47 minutes::

    worst slack max -6.65     (before, extracted)
    worst slack min -0.07
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO DRT-0199]   Number of violations = 1.
    worst slack max 15.32     (after, extracted)
    worst slack min 5.23

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Setup WNS (ps)
     - Hold WNS (ps)
     - DRC markers
   * - ``back_second``, routed
     - -6.65
     - -0.07
     - 1
   * - after the ECO round
     - +15.32
     - +5.23
     - 1

The remaining marker is the one that the first routing left, at the same place: an M4 wire of
``u_fetcher.cache_read_data[0]`` on the first track above pong bank 0, too close to the macro's
obstruction::

    violation type: Metal Spacing
        srcs: net:u_fetcher.cache_read_data\[0\] inst:u_tile_buffer.set\[1\].bank\[0\].u_sram.u_macro
        bbox = (47.5090, 86.4000) - (47.5980, 86.4480) on Layer M4

The stage now places M4 strips of 0.2 um along the top and bottom edge of every macro while the
nets are routed, and removes them before writing the database. The slack figures are the flow's
own, from its extraction with the SRAMs' typical-only views, and are estimates.
