ECO 3: CLEAR_ON_START from the release 1.2 spares
=================================================

ECO 3 builds revision 0x0102 (CTRL bit 2, CLEAR_ON_START) on the routed database of release 1.2
from its spare cells alone, as a metal-only change. No cell is added, removed, resized or moved,
and no fill or flavour changes. Every new connection is routed on M1 to M4, and M5 to M9 and V4 to
V8 keep every shape. The stage (``make eco3-route``, then ``make eco3-final`` for the release 1.0
fill, final report and GDS steps) runs these steps, each in its own session:

1. ``eco/eco3/edit.tcl`` finds the logic to join by query, takes the nearest free spare of each
   kind, makes the connections in the release 1.2 database and writes the edit list.
2. ``eco/eco3/wires.py cut`` reads the changed nets' wires from the patched DEF and removes, net by
   net, the wires that led only to a cut pin. It stops if any of them lies above M4.
3. ``eco/eco3/scratch.tcl`` reads the patched DEF and holds every other net's wires as special
   wiring of its own net. Each net that gains pins gets a scratch net with its new pins and the pin
   of the net where the new wire starts (its anchor). New nets and nets left with one pin are
   routed whole. The router may use M2 to M4 and pin access on M1.
4. ``eco/eco3/wires.py routes`` reads the scratch nets' wires, and ``eco/eco3/splice.tcl`` adds
   them to their nets in the patched database, which keeps every other wire as it was.
5. ``eco/eco3/markers.tcl`` runs the router's rule check over the region of the edit on release
   1.2 and on the spliced database.

A router marker at a route's anchor moves that route to the net's next pin, one at a spare leaves
the spare out for the same cell of the next cluster, and a rule marker that the spliced wires add
against a held wire becomes a keep-out for the next scratch route, since the scratch router does not
check end-of-line and corner rules against special wiring. The steps then run again.

The run described here is ``eco3_first`` (seven threads, this machine, 17:51 to 18:14), on the
release 1.2 database of run ``release_1.2``. Its database gave the ``lamu_isp_eco3`` rows of
``runs/signoff.csv`` (``signoff run --record``, run ``eco3_record``). Slack, power and IR figures
rest on the SRAMs' typical-only views and are estimates.

Edit list
---------

``5_5_eco3_edits.txt`` lists each spare with its role and its distance from the cell whose logic it
joins, and each changed net with the pins that it gains and loses. Every spare came from its
cluster's first choice, and none was replaced.

.. list-table::
   :header-rows: 1
   :widths: 22 30 36 12

   * - Spare
     - Role
     - Joins
     - Distance (um)
   * - ``spare_06_flop``
     - CLEAR_ON_START
     - ``irq_enable``
     - 7.02
   * - ``spare_06_nand1``
     - NAND2 of the CTRL write enable and ``reg_wdata[2]``
     - ``irq_enable``
     - 6.49
   * - ``spare_06_oai21``
     - hold or load of the bit
     - ``irq_enable``
     - 7.06
   * - ``spare_06_and``
     - AND2 with the register reset, at D
     - ``irq_enable``
     - 7.57
   * - ``spare_06_inv1``
     - inverter of the new chain link
     - ``irq_enable``
     - 6.51
   * - ``spare_06_nand2``
     - clear, NAND2 of ``start_request`` and ``reg_wdata[2]``
     - ``capture_pending``
     - 8.46
   * - ``spare_16_and``
     - DONE's D AND NOT clear
     - ``done``
     - 13.69
   * - ``spare_05_and``
     - READ_ERROR's D AND NOT clear
     - ``read_error``
     - 20.15
   * - ``spare_07_and``
     - WRITE_ERROR's D AND NOT clear
     - ``write_error``
     - 20.66
   * - ``spare_15_nand2``, ``spare_15_nor1``, ``spare_15_nand1``, ``spare_15_nor2``
     - decode of an accepted read of word 1
     - ``reg_rdata[2]``
     - 5.93 to 6.41
   * - ``spare_15_inv2``
     - the bit from QN
     - ``reg_rdata[2]``
     - 5.69
   * - ``spare_15_aoi22``, ``spare_15_inv1``
     - OR of the read term into bit 2's D
     - ``reg_rdata[2]``
     - 6.11, 6.53
   * - ``spare_15_or``
     - ECO 1's ID select into bit 1's D
     - ``reg_rdata[1]``
     - 4.60

ECO 1's OR term into read bit 0 (``eco1_read_bit0/B``) moves from the ID select to the tie net
``spare_15_tie_lo``. The flip-flop stores the bit and its QN drives the hold term, the scan link and
the read, so the read needs the one inverter ``spare_15_inv2``. The clusters' AND2 run out after
cluster 6, so the three status bits take the AND2 of clusters 16, 5 and 7, 14 to 21 um away.

The edit changes 40 nets: 17 new nets, 6 nets of one pin left (the old D of the three status bits,
of ``reg_rdata[1]`` and ``reg_rdata[2]``, and ECO 1's ID select), which are routed again whole, 5 tie
nets that lose the used spares' inputs, and 12 nets that gain pins and keep their wires:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Net
     - Gains
     - New wire starts at
   * - ``clknet_3_4__leaf_reg_clk_regs``
     - ``spare_06_flop/CLK``
     - ``irq_enable``'s CLK
   * - ``net5334`` (``scan_en``)
     - ``spare_06_flop/SE``
     - ``irq_enable``'s SE
   * - ``_00499_`` (``irq_enable``'s QN)
     - ``spare_06_flop/SI``, loses ``capture_pending/SI``
     - ``irq_enable``'s QN
   * - ``net5224`` (register reset)
     - ``spare_06_and/A``
     - ``_83538_/A``
   * - ``_34488_`` (CTRL write enable)
     - ``spare_06_nand1/A``, ``spare_06_oai21/A1``
     - ``_83537_/A2``
   * - ``net286`` (``reg_wdata[2]``)
     - ``spare_06_nand1/B``, ``spare_06_nand2/B``
     - ``input287/Y``
   * - ``_42637_`` (``start_request``)
     - ``spare_06_nand2/A``
     - ``_83525_/Y``
   * - ``u_register_file.read_accept``
     - ``spare_15_nand2/A``
     - ``eco1_read_accept/Y``
   * - ``u_register_file.address_zero``
     - ``spare_15_nand2/B``
     - ``eco1_read_threshold/A``
   * - ``net254``, ``net256``, ``net257`` (``reg_addr[2]``, ``[4]``, ``[5]``)
     - ``spare_15_nand1/A``, ``spare_15_nor1/A`` and ``/B``
     - ``eco1_read_threshold/D``, ``input257/Y``, ``eco1_read_threshold/B``
   * - ``spare_15_tie_lo``
     - ``eco1_read_bit0/B``
     - ``spare_15_flop/SE``

Branch cut
----------

``wires.py cut`` found no wire to remove above M4. It removed 105 wires on M1 to M3 (run
``eco3_first``):

.. code-block:: text

   eco3 cut: _00499_: 6 of 34 wires removed (layers M2 M3), cut pins u_register_file.capture_pending$_SDFF_PN0_/SI
   eco3 cut: _06280_: all 9 wires removed (layers M1 M2 M3), one pin stays, cut pins u_register_file.reg_rdata[2]$_SDFF_PN0_/D
   eco3 cut: spare_06_tie_lo: 32 of 100 wires removed (layers M1 M2 M3), cut pins spare_06_and/A ...
   eco3 cut: spare_06_tie_lo: a wire over a cut pin split the net, spare_06_xor/B is joined to spare_06_aoi22/A1 again
   eco3 cut: 23 changed nets, 105 wires removed, none above M4

The tie net of cluster 6 ran over the M2 pin shape of ``spare_06_flop/D`` between the flip-flop's
SE pin and the rest of the cluster. That wire had to go with the pin, and it left XOR2's two inputs
apart from the tie cell, so the cut joins them again by one more new connection, from
``spare_06_xor/B`` to ``spare_06_aoi22/A1``, on M1 to M3. A via left with nothing on one metal goes
as well, because its pad alone breaks the minimum area (the first spliced database had nine such
markers on the tie nets of clusters 6 and 16).

Trial route and attempts
------------------------

The scratch router held 50,294 nets with 851,903 shapes and routed 37 nets. No pin lacked an access
point (no DRT-1231), and no spare had to be replaced. Five attempts were needed:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Attempt
     - Result
   * - 1
     - shorts on M2 at ``eco1_read_threshold/E`` and ``/C``, the first anchors of ``read_accept``
       and ``net256``: they move to ``eco1_read_accept/Y`` and ``eco1_address_low_zero/B``
   * - 2
     - a short on M2 at ``eco1_address_low_zero/B``: ``net256`` moves to ``input257/Y``
   * - 3
     - router clean; after the splice, 9 new rule markers against held wires on M3 (corner
       spacing and end of line), kept out
   * - 4
     - router clean; 3 new rule markers, kept out
   * - 5
     - router clean, and no new marker in the region: 18 markers, the same as release 1.2's

The new wires, by net, lie on M1 to M4 only (``5_5_eco3_routes.txt``), and the splice added 721
wires to 37 nets. ``make eco3-rerouted`` compares the DEF of release 1.2 with ECO 3's:

.. code-block:: text

   rerouted nets: 40 nets differ, 40 of them changed by the ECO, 0 moved by the router

Every changed net keeps its release 1.2 wires on M4 and below apart from the cut branches, and
every wire on M5 and above, so the ``reg_clk`` leaf, ``scan_en`` and the register reset keep their
release 1.2 trees and gain a short branch each.

Slack
-----

The ECO endpoints were read before routing (``make eco3-endpoints``: the edited netlist with
placement parasitics, in release 1.2's sign-off set-up) and after (``make eco3-slack``: run
``eco3_signoff``), in both modes. Slack in ps; setup at SS, hold at SS and FF. The shift mode gives
the same hold figures, and its setup has 5 ns more.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Endpoint
     - setup SS before
     - setup SS after
     - hold SS before
     - hold SS after
     - hold FF before
     - hold FF after
   * - ``spare_06_flop/D``
     - 1931.1
     - 1934.3
     - 65.6
     - 52.8
     - 26.1
     - 17.2
   * - ``spare_06_flop/SI``
     - 4854.2
     - 4855.8
     - 60.9
     - 59.3
     - 25.5
     - 24.5
   * - ``capture_pending/SI``
     - 4801.9
     - 4818.4
     - 109.5
     - 93.9
     - 49.8
     - 43.5
   * - ``done/D``
     - 1830.5
     - 1836.7
     - 107.1
     - 90.3
     - 47.6
     - 36.6
   * - ``read_error/D``
     - 1823.6
     - 1832.1
     - 113.3
     - 96.3
     - 54.2
     - 43.8
   * - ``write_error/D``
     - 1822.6
     - 1825.8
     - 114.1
     - 101.4
     - 54.8
     - 47.4
   * - ``reg_rdata[2]/D``
     - 1723.5
     - 1715.1
     - 73.7
     - 60.9
     - 31.2
     - 27.3
   * - ``reg_rdata[1]/D``
     - 1826.6
     - 1816.5
     - 98.7
     - 90.9
     - 39.7
     - 35.3

``spare_06_flop/SE`` is held by case analysis in both modes and has no check. No ECO endpoint
misses, so no spare was spent on delay. The least hold slack is 17.2 ps at FF, at the new
flip-flop's D.

Release 1.2's 40 worst endpoints of each mode and corner (``make eco3-slack``, from runs
``release_1.2`` and ``eco3_signoff``) keep their slack within 0.5 ps in the ``clk`` domain. The
``reg_rdata`` endpoints among them lose 9 to 40 ps of setup at SS (4 to 37 ps at FF), because the
address nets that the new read decode loads carry longer wires, and ``reg_rdata[2]`` loses 67.5 ps
through its AOI22 and inverter. Their setup slack stays above 1.7 ns of the 5 ns ``reg_clk`` period.
Sign-off gave +6.493 ps of setup at SS and +4.761 ps of hold at FF, as for release 1.2.

Scan
----

The spare flip-flop follows ``irq_enable`` on chain 15: it takes ``irq_enable``'s QN at SI, and
``capture_pending``, which followed ``irq_enable``, takes the spare's QN through ``spare_06_inv1``, so
it receives the value it received before and the chain keeps its parity. The scan enable is
``irq_enable``'s. The floorplan check of release 1.3 (``eco/eco3/check_floorplan.tcl``) counts every
scan flip-flop but the spares that the spare list marks free:

.. code-block:: text

   PASS  scan_chains            16 chains, 6121 flip-flops with 1 used spares, lengths 381 381 381 382 381 381 382 382 382 382 381 381 382 381 382 399
   PASS  spare_flops            1 used on the chains, 49 free with SI and SE tied low and QN open

On the release 1.2 database with every spare free it gives 6,120 flip-flops and chain 15 at 398.
It fails on a copy in which ``spare_06_flop`` is marked used but left off the chains ("used spare
spare_06_flop is on no chain"), on one in which a free spare is stitched onto chain 15, and on a
list without the state column (``make eco3-floorplan-case``). The release 1.2 check on the ECO 3
database would report 6,121 of 6,120 flip-flops, the case of review row C3. Scan shift passed
through all 16 chains, chain 15 with 399 flip-flops, in 92 s.

Masks
-----

``eco/eco3/compare_layers.py`` compares the release 1.2 and 1.3 GDS files layer by layer, flat,
in 40 um tiles (137 s):

.. code-block:: text

    19/0   M1 drawing         polygons   854215   854244  texts       0       0  differs, xor 0.0062 um2
    20/0   M2 drawing         polygons   718375   718708  texts       0       0  differs, xor 2.7687 um2
    21/0   V1 drawing         polygons  1987417  1987446  texts       0       0  differs, xor 0.0308 um2
    25/0   V2 drawing         polygons   312560   312745  texts       0       0  differs, xor 0.0768 um2
    30/0   M3 drawing         polygons   541493   541916  texts       0       0  differs, xor 4.0618 um2
    35/0   V3 drawing         polygons    66756    66846  texts       0       0  differs, xor 0.0389 um2
    40/0   M4 drawing         polygons   105731   105866  texts       0       0  differs, xor 1.0964 um2
    45/0   V4 drawing         polygons    36078    36078  texts       0       0  same
    50/0   M5 drawing         polygons    29658    29658  texts       0       0  same
   layer comparison: 7 of 47 layers change: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing
   layer comparison: labels change on no layer

The masks that change are M1 to M4 and V1 to V3. Every base layer, V4 to V8, M5 to M9 and every
label keep every shape. The LEF and the pin order are release 1.2's files byte for byte (``cmp``).

Views and model pair
--------------------

``make eco3-views-check`` read every view of the ECO 3 database back as for release 1.2, and the
model pair was written again, one session a corner. Its read-back (``eco/eco3/check_timing_pair.tcl``)
times every port through the pair against the block, as before, and also each output's delay and
slew tables at all seven load points and the setup and hold arcs of ``scan_en`` against both clocks:

.. code-block:: text

   pair read-back: SS, 480 ports timed, 1916 checks in the block, 1916 through the pair
   pair read-back: SS, most optimistic +8.69 ps at reg_wdata[7] hold (rise), most pessimistic -9.61 ps at reg_wdata[7] setup (rise), margin 10.0 ps
   pair read-back: SS, 7728 output checks at 7 load points, 8 scan_en checks
   pair read-back: every port check at SS, every output at each load point and scan_en through the pair within 10.0 ps of the block either way

At TT the ports lie within +5.99 and -6.62 ps and at FF within +4.25 and -4.69 ps, the outputs
within 0.01 ps at every load point, and ``scan_en`` within 6.23 ps at SS, 4.37 ps at TT and 3.18 ps
at FF. The four faulty copies (an output table shifted at one load point, a slew shifted at one
load point, a ``scan_en`` arc shifted and one removed) each fail with their message. Compared with
release 1.2's pair (``make eco3-arcs``), 65 of 483 pins change by more than 0.05 ps at SS: the
register-port inputs by up to 62 ps (``reg_wdata[3]``, through the AND2 at WRITE_ERROR's D) and
``reg_rdata`` and ``scan_out`` clock-to-output by up to 1.9 ps. The worst register-port input setup
grows from 558.9 to 598.9 ps at SS.

Times
-----

Each step of run ``eco3_first`` on seven threads, with only short checks beside it, from the time
stamps of its logs: the edit took 20 s, the cut 1 s, the scratch session about 3 min (2 min of it detailed
routing of 37 nets, with pin access for the whole design), the splice with its extraction 1.5 min
and each rule check 30 s. The five attempts took 17 minutes, and fill, final report and GDS another
6 minutes.

Open points
-----------

- The scratch router does not check end-of-line and corner rules against special wiring, so the
  keep-outs are found only after the splice, one attempt at a time.
- The rejoin of the cluster 6 tie net is a new connection of a net that gained no pin. It is on the
  edit list, because the tie net is.
- The AND2 of the three status bits stand 14 to 21 um away, since each cluster has one.
- The status rule was added to the model patch after runs ``eco3_record`` and ``eco3_signoff``,
  whose copy held the model with the new ID only. The design check of run ``ci_eco3`` read the new
  model and passed.
- The run was made on the working build, from the cached release 1.2 database. The uninterrupted
  ``make signoff-eco3`` from a clean checkout has not been made.
