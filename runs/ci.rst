CI time
=======

``.ci/run`` took 30 to 33 minutes on release 1.1, against the 20 minutes that the requirements aim
at. It was run on a clean clone of commit ``ba110ef`` with an empty ``HOME`` and a time stamp on every
line, at its pinned thread counts, and again after the change on a clean clone with the change
applied (run ``ci_order``). An ECO 2 run on 7 to 11 threads shared the machine during both
measurements, so differences of a few seconds are noise.

Three causes were found beside the flow's own stages:

- With one ``make -j2`` over both chains and the function targets named first, synthesis waited
  106 s for the four-state simulation and the patched bench.
- ORFS's metric reports took 278 s over floorplan, global placement, resize and detailed placement.
  No CI check reads them, and ``signoff --early`` times the placed design.
- After placement only two of the placed-design checks ran at a time.

The flow chain and the function chain now have a make of their own each, so the flow starts at once.
A shared ``-j3`` had let ORFS run its two synthesis steps side by side, which failed, because ORFS
takes its stages from one command line. ``make ci`` passes ``SKIP_REPORT_METRICS=1``, and the
placed-design checks run three at a time, the two long ones first. The flow takes 9 threads and the
signoff runs 4, so the load stays at 13 to 15 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Before: start to end (s)
     - After: start to end (s)
   * - function (signoff, mutants and coverage)
     - 5 to 444
     - 5 to 459
   * - patched bench (``eco1-bench``)
     - 19 to 105
     - 461 to 542
   * - synthesis
     - 107 to 430
     - 21 to 342
   * - floorplan
     - 430 to 607
     - 342 to 491
   * - placement
     - 607 to 1,869
     - 492 to 1,455
   * - of which global placement
     - 860
     - 751
   * - early sign-off
     - 1,874 to 1,977
     - 1,456 to 1,587
   * - scan shift
     - 1,885 to 1,985
     - 1,456 to 1,553
   * - total
     - 1,985 (33 min 5 s)
     - 1,588 (26 min 28 s)

CI still takes more than 20 minutes. Global placement takes 751 s, of which about 500 s is the first
repair pass inside timing-driven placement, and synthesis 321 s, of which ABC takes 212 s. Both are
stages of the release 1.0 flow, which stays as it was frozen, so they were not changed. The
``scan_tie_low`` net with 6,115 sinks, of which the router warns, was not examined as a cause. In
a run that was stopped early, the ``mutants`` check once failed with ``Text file busy`` under load,
and it did not recur in the two full measurements.

Run alone
---------

The two measurements above shared the machine with an ECO 2 run. Run ``ci_alone`` ran ``.ci/run`` on
a clean clone of commit ``a232468`` with an empty ``HOME`` and nothing else on the machine, the
machine of run ``release_1.2``. It passed in 1,028 s (17 min 8 s):

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Target
     - Start to end (s)
   * - function (signoff, mutants and coverage)
     - 5 to 323
   * - patched bench (``eco1-bench``)
     - 323 to 384
   * - synthesis
     - 11 to 194
   * - floorplan
     - 194 to 269
   * - placement
     - 269 to 945
   * - of which global placement
     - 549
   * - early sign-off and scan shift
     - 946 to 1,028

Global placement, whose timing-driven repair runs on one thread, is still more than half of the
run. The figure depends on the machine and its load, since the release 1.2 run's global placement
took 381 s on eleven threads of the same machine.


With the ECO 3 bench
--------------------

From ECO 3 the function chain also runs the testbench of the copy patched for releases 1.1 and 1.3
(12 runs) and its four-state simulation. Run ``ci_eco3`` ran ``.ci/run`` on a clean clone of commit
``98df4fa`` with an empty ``HOME``, on the same machine with no other run. It passed in 1,052 s
(17 min 32 s). The function chain ended after 494 s, 136 s of them for ECO 3's bench and four-state
simulation and the release 1.1 ones, well inside the flow chain, whose placement ended at 978 s
(global placement 891 s). The new runs therefore add nothing to the time of CI as long as the flow
chain is the longer one.
