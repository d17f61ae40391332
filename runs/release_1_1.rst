Release 1.1 run
===============

The release run of release 1.1 went from a clean clone of commit ``ebcf6af`` with ``build/`` empty,
in one piece, on eleven threads::

    make signoff-eco1 SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11

It rebuilt the release 1.0 database from the frozen RTL (synthesis, floorplan, placement, clock
tree, routing, the release 1.0 ECO stage, fill and GDS), synthesized the patched copy, ran ECO 1 on
the release 1.0 database, then fill, final report and GDS of the ECO database, built the hand-off
views of the ECO database and read each back, ran the whole ``signoff`` run of ``lamu_isp_eco1``
with the release bars in both modes at both corners, and then the own checks. It ran from 02:11 to
05:32, 201 minutes in all, beside a run of ``.ci/run`` at low priority for its first half hour and, from 04:24, the
release 1.0 ``make signoff`` in the same checkout on four threads (below). Slack, power and IR
figures rest on the SRAMs' typical-only views and are estimates.

It ended ``SIGNOFF PASS lamu_isp_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, every own check passed (approved list on the patched synthesis and the ECO database, SLVT
6.3%, floorplan with 16 chains and macro spacing, scan shift through 16 chains, clock report at SS
and FF, four-state simulation of the patched RTL with ID 0x4C4D0101, feed points), ``make`` exited
0, and ``signoff/pending`` is empty. The record check found every figure within 2% of the
``lamu_isp_eco1`` rows of ``runs/signoff.csv`` (run ``eco1_first``), and each is equal to them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Stage
     - Ended
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - release 1.0 synthesis
     - 02:16
     - not timed
     - not timed
     - stage key as in run ``release_1.0``
   * - placement
     - 02:38
     - not timed
     - not timed
     - 16 chains stitched
   * - clock tree and repair
     - 02:46
     - +0.10
     - +9.66
     -
   * - global and detailed route, extracted
     - 03:26
     - +4.40
     - +2.39
     - no marker
   * - release 1.0 ECO stage
     - 04:11
     - +6.53
     - +4.76
     - DRT-1231 as in run ``release_1.0``, then every net routed
   * - release 1.0 fill, report, GDS
     - 04:19
     -
     -
     - layout dump equal to run ``release_1.0``'s
   * - ECO 1 (``eco/eco1.tcl``)
     - 04:35
     - +6.53
     - +4.76
     - 27 cells, 70 changed nets, router 316, 22, 20, 0 markers
   * - ECO 1 fill, report, GDS
     - 04:46
     -
     -
     -
   * - views and read-back
     - 05:04
     -
     -
     - every view read back; models within 8 ps of the block after their known terms
   * - whole ``signoff`` of ``lamu_isp_eco1``
     - 05:28
     - +6.5
     - +4.8 (FF)
     - after the patched copy's synthesis (05:03 to 05:09); SIGNOFF PASS
   * - own checks
     - 05:32
     -
     -
     - all passed; 85 re-routed nets listed, 15 moved by the router

The stage slack figures are the flow's own extraction, and the last row's are sign-off's.

Release 1.0 still builds
------------------------

The run rebuilt release 1.0 with the stage keys of run ``release_1.0``, and the layout dump of
``scripts/layout_dump.tcl`` on its ``6_final.odb`` is the same file, line for line, as that of the
release 1.0 database. In the same checkout, once the release 1.0 database was built, ``make signoff
SIGNOFF_FLAGS=--release FLOW_CORES=4 SIGNOFF_CORES=4`` built the release 1.0 views, read them back
and ran the whole ``signoff`` run of ``lamu_isp`` and its own checks: it ended ``SIGNOFF PASS lamu_isp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` at 05:33, and every own check passed. That run shared the machine with this one,
at lower priority.

Same as run eco1_first
----------------------

ECO 1 in this run added the same 27 cells in the same places, changed the same 70 nets, and its
endpoint report is the same file as in run ``eco1_first``. The layout dump with the ECO cells marked, the list of re-routed nets and
the LEF, Liberty and SDC views are the same files as there, and every ``signoff`` figure is equal,
so the run record "ECO 1: replacement bypass on the release 1.0 layout" and its picture
(``runs/eco1.png``) hold for this run.
