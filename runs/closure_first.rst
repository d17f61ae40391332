First closure run
=================

The first attempt at the closure run went from a clean clone of commit ``ef0a756`` with ``build/``
empty, on ten threads::

    make signoff FLOW_CORES=10 SIGNOFF_CORES=10

It held the macro gap, the scan chains regrouped by leaf net and the ECO stage that routes only the
changed nets. The stages up to routing gave the same clock tree as the trial in ``runs/
hold_buffers.rst`` and ended clean:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Figure
     - Notes
   * - clock tree and repair
     - 1,139 hold buffers
     - setup +0.10 ps, hold +9.66 ps, the flow's estimate
   * - global route and repair
     - 124 hold buffers
     - no overflow, 16.25% usage
   * - detailed route
     - 0 markers
     - 26 minutes
   * - routed, extracted
     - setup +4.40 ps
     - hold +2.39 ps

The ECO stage repaired 102 cells (one buffer for a slew miss, two resized for setup, four hold
buffers) and took 179 nets to route. Detailed routing then stopped in its first iteration on a pin
of a register that the round had not touched::

    eco: 102 cells added, resized or moved
    eco: 179 nets to route
    [ERROR DRT-1231] Pin u_register_file.height\[4\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 99 DRT-1231

The run ended there. The stage was changed so that the flow runs it again with ``ECO_ROUTE_ALL = 1``
when routing the changed nets alone stops, and that run removes every signal wire and routes all
nets from the guides, as the former stage did. The closure run was started again from an empty
``build/`` on the new commit (``runs/closure.rst``).
