Closure run
===========

The closure run went from a clean clone of commit ``@COMMIT@`` with ``build/`` empty, in one piece,
on eleven threads::

    make signoff FLOW_CORES=11 SIGNOFF_CORES=11

It took the frozen RTL through synthesis, floorplan, placement with scan stitching, the clock tree
with the chains regrouped by leaf net, global and detailed routing, the ECO stage, fill and GDS,
built the views, ran the whole ``signoff`` run with both modes at both corners, and then the own
checks. It ran from 13:35 to @END@. Slack and power figures rest on the SRAMs' typical-only views
and are estimates.

Flow
----

@FLOW@

Sign-off
--------

@SIGNOFF@

Worst paths
-----------

@PATHS@

Own checks
----------

@OWN@
