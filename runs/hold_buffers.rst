Hold buffers by the endpoints they serve
=========================================

Hold repair after the clock tree inserted 2,291 buffers in run ``release`` and 2,248 in run
``floorplan_gap``, about 5% of the instances. ``scripts/hold_buffers.tcl`` classifies each buffer
named ``hold<N>`` by the first database that holds it, tracing its output through buffers and
inverters to the pins it serves and its input back to the driver:

.. code-block:: sh

    HOLD_STAGES="4_cts.odb 5_1_grt.odb 5_route.odb" HOLD_STAGE_NAMES="cts grt eco" \
      openroad -no_init -exit scripts/hold_buffers.tcl

A buffer that serves pins of more than one class is counted under the classes joined by "+".
"Through logic" means the trace stopped at a gate input, not a register.

Cause
-----

Run ``floorplan_gap``, after the clock tree, before and after its buffers were counted:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Class
     - Buffers
   * - scan shift (a flip-flop's SI)
     - 1,378
   * - register to register and scan shift on one net
     - 204
   * - scan shift and through logic
     - 12
   * - AXI inputs, from the port
     - 495
   * - register port and other inputs
     - 23
   * - register to register (a flip-flop's D)
     - 113
   * - through logic
     - 23
   * - total
     - 2,248

Shift paths took 71% of them. Every shift link of that database was traced to the two leaf clock
nets at its ends: 1,120 links carried hold buffers (1,594 buffers), and each of them joined flip-flops
on different leaf nets. None of the 3,182 links within one leaf net needed a buffer. A link has no
logic, so its hold slack is the launching flip-flop's clock-to-output (about 37 ps at FF) less the
8 ps uncertainty, the hold time, the 10 ps margin of the flow and the skew between the two leaves.
Chains were stitched by place at global placement, before the tree existed, so 2,916 of the 6,098
links crossed from one leaf to another.

Fix
---

``flow/scan_order.tcl`` runs after the tree is built and before hold repair. It keeps each chain's
flip-flops, its first and its last, groups the interior by leaf net, and orders the groups as the
placement stitching met them. It reconnects each SI to its new predecessor's QN and removes
buffers left without loads. The reordered chains are written to ``scan_chains_ordered.txt``.

A trial of the clock-tree stage with the reordering, on run ``floorplan_gap``'s placed database
(four threads):

.. code-block:: text

    [INFO FLW-0043] scan order: links between leaf nets 2916 before, 730 after
    [INFO RSZ-0046] Found 682 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1139 hold buffers.
    worst slack max 0.10
    worst slack min 9.66

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - After the clock tree
     - Before
     - After
   * - hold buffers
     - 2,248
     - 1,139
   * - of them on shift paths
     - 1,594
     - 390
   * - endpoints below the hold margin before repair
     - 1,567
     - 682
   * - setup WNS after repair (ps)
     - +0.13
     - +0.10
   * - scan link length, placed (um)
     - 14,099
     - 16,778

The scan shift simulation passed through all 16 chains of a reordered copy of that database.

In the closure run, on the same post-tree database, by stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Tree
     - Global route
     - ECO
   * - scan shift, alone or with other pins
     - 390
     - 43
     - 2
   * - AXI inputs
     - 495
     - 41
     - 2
   * - register port and other inputs
     - 23
     - 4
     - 0
   * - register to register
     - 207
     - 5
     - 0
   * - through logic, alone or with a register
     - 24
     - 31
     - 0
   * - total
     - 1,139
     - 124
     - 4

Run ``release`` had 2,291, 186 and 17 in the same stages, 2,494 in all, and the closure run has
1,267.

Not fixed
---------

The AXI inputs are now the largest class (495 buffers, about 3.4 for each input). Their budgets
count from the mean clock arrival with a minimum input delay of 0 ps, and their capture registers
sit behind the fetcher's clock gate, later on the tree than the mean. In run ``floorplan_gap``'s
post-tree database at FF with placement parasitics, ``u_fetcher.beat_data[5]`` is clocked at 213 ps
against 184 ps at the reference register, and its input carries four hold buffers.
Moving those registers earlier needs useful skew on their leaf nets, which spends output hold at the
0 ps minimum output delay and the 30 ps limit on port-register skew that the sign-off clock check
holds, so it was not tried.
