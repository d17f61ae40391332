Incremental routing in the ECO stage
====================================

The ECO stage (``flow/eco.tcl``) repairs the filled, routed database ``5_3_fillcell.odb`` with the
kit's extraction at both corners and writes ``5_route.odb``. It now routes again only the nets that
the repair changed and keeps the wires of every other net. The stage was run on the routed database
of run ``floorplan_gap`` (commit ``09da802``), in a copy of that run's work tree, on four threads::

    make eco FLOW_CORES=4

The stage was run twice, the first time with the same commands and an earlier wording of its
comments, and both runs gave the same wires, markers and slack. The lines below are from the
second. The same database also went through the former stage in the full run itself, on ten
threads, which gives the comparison below. The machine was shared with other runs in both cases.
Slack figures are the stage's own, from its extraction with the SRAMs' typical-only views, and are
estimates.

Cause of the markers in the first attempt
-----------------------------------------

The first attempt (run ``eco_first``) removed the wires of the changed nets and got 1,302,217
violations after the first iteration of detailed routing. Track assignment is not the cause. It
assigns tracks along the guides of every net in every run, this one included::

    [INFO DRT-0184] Done with 203086 vertical wires in 9 frboxes and 139786 horizontal wires in 5 frboxes.

On a database that holds wires, detailed routing runs its first three iterations in incremental
mode. Those iterations route only the nets without wires and treat every other wire as an
obstacle. Guides of the untouched nets stay in the database and do no harm.

The cause is the extraction that the stage runs before the repair. ``extract_parasitics`` rewrites
the wire of every signal net in its own order, and the router reads the rewritten wires as other
shapes. ``drt::check_drc`` on the routed database of this run, each case in its own session, gave:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Database
     - check_drc markers
   * - as routed
     - 156
   * - after ``extract_parasitics``
     - 72,283 or more
   * - after ``extract_parasitics``, every wire copied before it and put back after it
     - 156 (same report, line for line)

After extraction the check stopped counting at 10,000 in each of seven types (Short, Rect Only, Min
Area, Metal Spacing, Lef58SpacingEndOfLine, Lef58EolKeepOut, Corner Spacing), with 2,281
Lef58Enclosure besides. The 156 markers of the routed database are the checker's own (91
Lef58EolKeepOut, 27 Metal Spacing, 16 Corner Spacing, 15 Lef58SpacingEndOfLine, 7 Min Width), and
detailed routing reported none. The OpenROAD project tracks the fault as open issue 11471,
"extract_parasitics corrupts the routing it measures". The former stage avoided it only because it
removed every wire before routing. The first attempt itself was not repeated on this database.

Fix
---

The stage copies every signal wire before the extraction and puts the copies back after it, so the
repair still reads the extracted parasitics and the router reads the wires as they were routed.
After the repair it removes the wires of the nets of every added, resized or moved cell,
``global_route -end_incremental`` routes those nets and removes the wires of any other net that it
routes again, and ``detailed_route`` runs with the stage's usual options. The names of the nets
without wires go to ``5_4_eco_nets.txt`` among the reports.

Run
---

The repair was the same as in the former stage on the same database::

    worst slack max -3.99
    worst slack min 3.34
    [INFO RSZ-0051] Resized 8 instances: 6 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 133 cells added, resized or moved
    eco: 239 nets to route

The database holds 24 new BUFx2 hold buffers (``hold7945`` to ``hold7969``), although RSZ-0032
reports two. Of the 239 nets, 238 belong to the changed cells (two of them are clock leaf nets), and
global routing added one (``_00396_``). Detailed routing converged in four
iterations::

    [INFO DRT-0267] cpu time = 00:38:30, elapsed time = 00:09:40, memory = 2749.72 (MB), peak = 2775.48 (MB)
    [INFO DRT-0199]   Number of violations = 189.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:23:30, elapsed time = 00:22:02, memory = 10410.39 (MB), peak = 10927.74 (MB)
    worst slack max 10.69
    worst slack min 5.91

The first line is pin access, which the router does for every cell. The wires were compared net by
net in DEF written from ``5_3_fillcell.odb`` and from the new ``5_route.odb``. Of the 51,205 routed
nets that the stage did not route again, 51,202 have exactly the same wires. The router moved the
other three to clear markers, each by a short local detour (``_01345_`` and
``lane[3].u_lane.replacement_input[1]`` near x = 106 um, y = 45 um, ``net4287`` near x = 208 um,
y = 52 um). ``check_drc`` on the new database gives the same 156 markers as on its input.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 18 14

   * - Database
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Nets routed again
     - Detailed routing
     - Markers (router, check_drc)
   * - routed, extracted
     - -3.99
     - +3.34
     -
     -
     - 0, 156
   * - every net routed again (former stage, 10 threads)
     - +9.00
     - +4.63
     - 51,367
     - 23 min, 3 h 29 min CPU
     - 0, not run
   * - changed nets only (4 threads)
     - +10.69
     - +5.91
     - 239, and 3 moved
     - 32 min, 2 h 3 min CPU
     - 0, 156

Detailed routing time is pin access, track assignment and the routing iterations together. Routing
only the changed nets cuts the router's CPU time by about 40%, and much less of its elapsed time.
Pin access (about 10 minutes on four threads) covers every cell, and the first two incremental
iterations took about 11 minutes each, because they visit every tile of the die even where no net
lacks a wire.

Closure database
----------------

On the routed database of the closure runs the same stage repaired 102 cells and took 179 nets to
route, and detailed routing stopped in its first iteration, once on ten threads (run
``closure_first``) and once on eleven (run ``closure``), each time on the same pin of a register
that the round had not touched::

    eco: 102 cells added, resized or moved
    eco: 179 nets to route
    [ERROR DRT-1231] Pin u_register_file.height\[4\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 111 DRT-1231

The flow now runs the stage a second time with ``ECO_ROUTE_ALL = 1`` when the first stops. That
run repeats the repair from ``5_3_fillcell.odb``, removes every signal wire and routes all nets from
the guides, as the former stage did, so the release database was routed in full. The new flow was
first tried on ``closure_first``'s routed database in its own work tree, on four threads (``make
eco FLOW_CORES=4``). The first run stopped on the same pin, and the second routed all 50,223 nets
with no marker left (setup +6.53 ps, hold +4.76 ps, the stage's own extraction). The cause of the
missing access point was not found, and whether the register stands beside a cell that the round
moved was not checked. Removing the wires of every net on the cells next to a changed cell was not
tried.

Not checked
-----------

On run ``floorplan_gap``'s database the final stage and sign-off were not run on the new database.
The stage's repair prints
``EST-0027 no estimated parasitics. Using wire load models.`` before ``repair_design``, as the
former stage does, and this was not examined. The margins in ``flow/eco.mk`` (8 ps setup, 6 ps
hold) were left as they were, and only its comment changed with the committed stage. The
pin-access stop (DRT-1231) seen on earlier ECO rounds did not occur. The elapsed times depend on the
load of the shared machine and are not a like-for-like comparison.
