Hand-off views read back
========================

The hand-off views were written from the routed database of run ``closure`` (commit ``2540878``,
whose flow scripts are unchanged since) and each was read back once as the SoC reads it, in a fresh
session with the installed ASAP7 files and the views alone. The closure build's stamps matched, so no
flow stage ran again::

    make views-check-cases FLOW_WORK=... VIEWS=...

``views``, ``views-check`` and the faulty copies of ``views-check-cases`` took 15 min 49 s together,
with every tool run on two threads and the constraint sessions three at a time. ``make signoff`` now runs
``views-check`` after ``views``. Slack figures rest on the SRAMs' typical-only views and are
estimates.

Views
-----

The writers gave every view of the hand-off, and one was short. ``write_timing_model`` copies the
kit's nominal process, voltage and temperature into each model but writes no operating conditions,
which every library of the kit carries. ``flow/views/timing_model.tcl`` now copies the group of the
kit's library of the same corner after the nominal values::

    timing model: wrote lamu_isp_SS.lib with PVT_0P63V_100C
    timing model: wrote lamu_isp_TT.lib with PVT_0P7V_25C
    timing model: wrote lamu_isp_FF.lib with PVT_0P77V_0C

The timing read-back holds each model's nominal values and operating conditions to those of the
kit's library of its corner. The rest of the Liberty files and every other view are byte for byte
those of the closure build, apart from the date in the SPEF header. The three SPEF files are one
extraction written three times, because the kit has one set of extraction rules. The two SRAM cells
are empty in the GDS, because the kit installs no layout for its SRAMs.

Abstract, layout and cell list
------------------------------

The abstract was read with the technology LEF alone. The routed database was opened into a database
of its own, as the reference for the die, the pins and the keep-out, so that the session's own
database held only what the SoC reads::

    abstract read-back: outline 232.740 x 116.370 um, die 232.740 x 116.370 um
    abstract read-back: 434 of 434 pins in order on the north edge
    abstract read-back: 86 of 86 pins in order on the west edge
    abstract read-back: 35 of 35 pins in order on the south edge
    abstract read-back: keep-out 28 x 22 um at 204.74 94.37 232.74 116.37, blocked in the database on M1 M2 M3 M4
    abstract read-back: keep-out   0.0% obstructed on M4 (kept free)
    abstract read-back: keep-out 100.0% obstructed on M5 (used by the block)
    abstract read-back: 555 ports, each once with its direction, on its edge in order at the database's place

Every pin has the layer and rectangle of its port in the database. The layers that the block uses
over the keep-out are its signal layers above M4 (M5 to M7) and the layers of its straps there (M5 to
M9), and the abstract closes all five over the whole keep-out. The GDS was read with KLayout::

    layout read-back: bounding box (0,0;232.74,116.37), abstract outline 0 0 232.74 116.37
    layout read-back: 49631 instances of 143 masters in the netlist
    layout read-back: 0 shapes of M4 in the keep-out

Its one top cell is ``lamu_isp``, and every master of the netlist is a cell of the GDS with as many
instances as in the netlist. ``cell_list.tcl`` from the views built the same lists and counts from the
installed libraries as those handed over.

Timing models
-------------

For each corner, one session read the corner's kit Liberty and SRAM Liberty, the technology LEF, the
abstract and ``lamu_isp_<corner>.lib``, and linked a top that puts every port of the netlist on a top
port of the same name. A second session read the routed netlist with the same libraries, the kit's
cell and SRAM LEF files and the corner's SPEF. Both read the constraints from which the model was
written, the ``func`` constraints without ``set_driving_cell``, and timed every port for setup and
hold with propagated clocks. With ideal clocks OpenSTA moves a macro's checks by the model's own
clock tree delay (165 to 314 ps at SS), which no SoC clock tree reproduces.

The block's port budgets count from the register nearest the mean clock arrival, and the model counts
from its clock pin. The model's slack is therefore moved by that register's late arrival for setup and
its early arrival for hold, as the SoC's clock tree does when it places the clock pin that much early.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS, late and early (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 266.87, 224.63
     - 204.61, 172.38
     - 169.80, 143.91
   * - ``reg_clk``
     - 157.79, 131.72
     - 118.98, 100.12
     - 97.87, 82.33

The difference is the model's slack less the block's, so it is positive where the model is
optimistic. Part of it is what a model of this form cannot carry, and the check takes that part out
from the block's own paths before it holds the rest, the residual, to the tolerance:

* The setup and hold arcs carry no derate, while the block's data path and capture clock behind each
  input carry 5% each way (31.8 ps of ``m_axi_arready`` setup at SS).
* Each output has one clock-to-output arc for each edge, the late one, so hold sees it with the early
  derate in place of the block's shortest path.
* A reset pin is bounded by a maximum delay that ignores clock latency, and its arc has the
  synchronizer's clock arrival taken off, so the model is optimistic by that arrival (256.6 ps at SS).

The tolerance on the residual is 8 ps. At the inputs the residual stays below 0.5 ps. At the outputs it
reaches +6.4 ps for setup (``m_axi_awaddr[9]`` at FF) and -6.1 ps for hold (``m_axi_wdata[77]`` at
FF). The largest setup residuals are on ports with long wires from the output buffer to the pin, such
as ``m_axi_awaddr[9]`` and ``scan_out[8]`` (20 and 22 ps at SS). The model keeps that wire at the
load it had when it was written, and the 10 fF at the pin lengthens it. The 8 ps is that share with
room for the interpolation of the output tables.

Each cell gives the worst difference of the group and, after the slash, its worst residual, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 13 13 13 13 12 12

   * - Group
     - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - AXI in
     - 138
     - +31.8 / -0.1
     - +25.2 / -0.5
     - +23.2 / -0.2
     - +18.4 / -0.0
     - +18.4 / -0.1
     - +14.7 / -0.0
   * - AXI out
     - 226
     - +5.6 / +5.6
     - +27.1 / -4.5
     - +5.6 / +5.6
     - +19.6 / -5.2
     - +6.4 / +6.4
     - +15.5 / -6.1
   * - ``irq``
     - 1
     - +0.7 / +0.7
     - +17.5 / -0.6
     - +0.7 / +0.7
     - +13.2 / -0.6
     - +0.7 / +0.7
     - +10.7 / -0.6
   * - register in
     - 48
     - +37.9 / -0.0
     - +17.5 / -0.0
     - +26.6 / +0.0
     - +12.8 / -0.4
     - +20.2 / -0.0
     - +9.9 / -0.2
   * - register out
     - 33
     - +3.6 / +3.6
     - +13.7 / -2.7
     - +3.1 / +3.1
     - +9.3 / -2.4
     - +2.9 / +2.9
     - +6.8 / -2.7
   * - resets
     - 2
     - +256.6 / +0.0
     - not timed
     - +196.7 / -0.0
     - not timed
     - +163.8 / -0.0
     - not timed
   * - scan in
     - 16
     - +21.0 / +0.0
     - +21.5 / +0.0
     - +15.3 / +0.0
     - +15.6 / +0.0
     - +12.1 / -0.0
     - +12.4 / +0.0
   * - scan out
     - 16
     - +6.1 / +6.1
     - +38.9 / -4.8
     - +5.3 / +5.3
     - +26.2 / -4.7
     - +5.6 / +5.6
     - +19.4 / -5.0

Every port check at every corner lies within 8 ps of the block after those terms, so the models pass.
Ports unconstrained in the block are unconstrained through the model too: 62 constant AXI outputs,
``m_axi_bid``, ``m_axi_rid``, ``reg_addr[1:0]`` and ``scan_en``. The worst setup and hold path of
each of the 138 timed AXI inputs ends at a flip-flop, so the AXI input arcs are the checks at the port
registers::

    timing read-back: 276 of 276 worst AXI input setup and hold paths end at a flip-flop

Constraints
-----------

The mode files source the sign-off command's port-budget procedures, which pick the register clock
pin nearest the mean clock arrival in each session, and sign-off times each corner in a session of
its own. ``flow/views/constraints.tcl`` therefore reads each mode file on the routed database with
one corner loaded, as sign-off does, records the setup and hold slack of every port, and writes the
constraints back with ``write_sdc``, resolved to the pin that it chose. The six files
``lamu_isp_<mode>_<corner>.sdc`` name the same reference pins as the constraints that sign-off
applied at each corner in run ``closure``. A fresh session then read the routed netlist, the
corner's SPEF and the handed-over file alone::

    constraints read-back: 555 ports of func at SS within 0.5 ps of the mode's own file
    constraints read-back: 555 ports of shift at FF within 0.5 ps of the mode's own file

Every port of both modes at every corner had the same setup and hold slack as with the mode's own
file. A first version resolved the pin with all three corners in one session, and its shift-mode
input slacks moved by 1.0 ps, because that session picked another pin.

Faulty views
------------

``views-check-cases`` writes a faulty copy of one view at a time with ``tests/cases/view_faults.tcl``
and ``tests/cases/view_faults_layout.py``, and passes only if the check stops with the message that
names the fault.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Message
   * - ``m_axi_araddr[5]`` moved 2 um west
     - ``pin m_axi_araddr[5] at 2.88 um is out of order on the north edge``
   * - ``irq`` written a second time, as an input
     - ``pin irq written 2 times``
   * - outline 1 um wider
     - ``outline 233.740 x 116.370 um, die 0.000 0.000 232.740 116.370``
   * - keep-out obstructed on M3
     - ``the abstract covers 100.0% of the keep-out on M3``
   * - keep-out left open on M6
     - ``the abstract leaves 100.0% of the keep-out open on M6, which the block uses``
   * - ``INVx1_ASAP7_75t_R`` deleted from the GDS
     - ``INVx1_ASAP7_75t_R: 4297 instances in the netlist, no cell in the GDS``
   * - M3 shape in the keep-out of the GDS
     - ``1 shapes of M3 in the keep-out``
   * - ``m_axi_arready`` setup 20 ps larger at SS
     - ``m_axi_arready setup: block 56.11, model 334.76, residual -20.00 ps``
   * - ``m_axi_wdata[0]`` rising clock-to-output 20 ps earlier at SS
     - ``m_axi_wdata[0] setup: block 358.59, model 104.15, residual +12.43 ps``
   * - ``m_axi_rvalid`` without arcs at SS
     - ``m_axi_rvalid setup: block 346.24, model unconstrained``
   * - SS model with the typical nominal voltage
     - ``lamu_isp_SS.lib has 0.70 where the kit's SS library has 0.63``
   * - SLVT flip-flop added to the approved list
     - ``diff`` of the rebuilt list shows ``DFFHQNx1_ASAP7_75t_SL``
   * - ``m_axi_arready`` setup input delay 20 ps larger in ``lamu_isp_func_SS.sdc``
     - ``func SS m_axi_arready/max is 26.347368 ps with the handed-over file and 46.347370 ps with
       the mode's own file``

Release run
-----------

Run ``release_1.0`` rebuilt the views from its own routed database, the layout of run ``closure``,
and ``make signoff`` read them back before ``signoff`` ran. The Liberty models, the abstract and the
constraint files were byte for byte those above, and every read-back passed with the same figures.

Not checked
-----------

The models are optimistic where the table shows it, and the SoC must allow for that. The input
checks lose the block's derate, up to 37.9 ps on the register port and 31.8 ps on the AXI inputs at
SS. Output hold is up to 38.9 ps optimistic on the scan outputs and 27.1 ps on the AXI outputs. A reset
pin timed at the top with a latency-free maximum delay, as the block's own constraints time it, reads
the synchronizer's clock arrival as slack, so the SoC must time ``rst_n`` and ``reg_rst_n`` against
the clock or take that arrival off the bound.

The ``scan_en`` arcs of the models were not compared, because the ``func`` constraints give
``scan_en`` no input delay. The models' power was not read back. No router was run against the abstract, so access to the pins under the
obstructions on M5 to M7 is not shown, and a mirrored instance was not read.

Timing model pair
-----------------

The single model of a corner cannot serve both a late and an early analysis. ``write_timing_model``
sets the derates aside, so its check arcs lack the block's on-chip variation, and it writes each
output's clock-to-output from the slowest path alone, so a hold check at the receiver is optimistic.
Release 1.2 therefore hands over a late and an early model for each corner, written by
``eco/views/timing_pair.tcl`` from the block's own timing and read back by
``eco/views/check_timing_pair.tcl``. ``make eco2-pair`` runs both on the ECO 2 views, and ``make -f
eco/views.mk pair-check-cases PAIR_RESULTS=... PAIR_VIEWS=...`` on any routed database with its views.

Each writer session loads one corner's libraries, the routed database, the corner's SPEF and the
``func`` constraints, with the port budgets taken out and each port timed from the clock pin with no
external delay. Check arcs are read from the port slack with the block's 5% derates and the 10% SRAM
derate in force. The sign-off driver (``BUFx4_ASAP7_75t_L``) stays on the data inputs, because the
transition it gives the pin slows the block's first cells, and its own delay at the pin is taken off
each check arc, since the SoC's driver brings it again. The clock ports have no driver, which would
otherwise go into every arc. Clock-to-output arcs are read from the port arrival with every derate
set to 1.0, at seven loads, and each table's index carries the pin's own capacitance, which OpenSTA
adds to the load outside. Both models of a corner carry every group of the release 1.1 model::

    timing pair: wrote .../lamu_isp_SS_late.lib, 206 setup, 204 hold and 276 clock-to-output groups
    timing pair: wrote .../lamu_isp_SS_early.lib, 206 setup, 204 hold and 276 clock-to-output groups

For each corner, one read-back session reads the routed netlist, the corner's SPEF and the same
constraints with their port budgets, and records every port's setup and hold slack for each edge. A
second session reads the kit, the abstract and the pair, the late model with ``-max`` and the early
model with ``-min``, links a top that puts every port of the netlist on a top port of the same name,
and times every port with the same constraints and propagated clocks. The pair's slack is moved by
the block's reference register arrival, as for the single model, and the reset pins lose their
synchronizer's clock arrival under the reset-pin rule. The difference is the pair's slack less the
block's, positive where the pair is optimistic. The check fails if a port has fewer timed checks
through the pair than in the block, if the two models' groups or the kit's corner differ, or if any
difference exceeds the margin of its corner either way (10 ps at SS, TT and FF, set in
``check_timing_pair.tcl``).

Runs
~~~~

Run ``pair_first`` wrote the pair from the release 1.1 database of run ``release_1.1`` with no driver
on any input. Its first output tables were indexed by the load outside the block, and the outputs
read up to 26.8 ps pessimistic for setup and 24.2 ps optimistic for hold at SS
(``scan_out[8]``, 8.9 fF of its own), which the pin capacitance in the index removed. Its inputs then
matched the block to 0.01 ps, but only because both sides of the read-back left out the driver. A
separate session set the sign-off driver's transition at every input and moved the input slack by up
to 15.7 ps for setup and 14.0 ps for hold at SS (``reg_wdata[7]``, 26 ps transition), 10.1 and 9.1 ps
at TT and 6.8 and 6.1 ps at FF, more than the margin at SS and TT.

Run ``pair_second`` kept the driver on the data inputs in both the writer and the read-back, on the
same database. The remaining difference at an input is the driver's delay into the pin: the block
drives the routed net, while the SoC drives the model's pin capacitance as one lumped load, which
is slower by up to 9.6 ps at SS (``reg_wdata``, whose nets are the longest). This makes the pair
pessimistic for setup and optimistic for hold by that much.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ports timed, checks in the block and through the pair
     - 480, 1,916 and 1,916
     - 480, 1,916 and 1,916
     - 480, 1,916 and 1,916
   * - single model, most optimistic (run ``release_1.1``)
     - +38.9 (``scan_out[10]`` hold)
     - +26.9 (``reg_addr[6]`` setup)
     - +20.4 (``reg_addr[6]`` setup)
   * - pair, most optimistic (run ``pair_second``)
     - +8.69 (``reg_wdata[7]`` hold)
     - +5.99 (``reg_wdata[7]`` hold)
     - +4.25 (``reg_wdata[7]`` hold)
   * - pair, most pessimistic (run ``pair_second``)
     - -9.61 (``reg_wdata[7]`` setup)
     - -6.62 (``reg_wdata[7]`` setup)
     - -4.70 (``reg_wdata[7]`` setup)
   * - margin held by the read-back, either way
     - 10
     - 10
     - 10

Run ``release_1.2`` wrote the pair from the ECO 2 database and read it back with the same figures at
every corner: 480 ports and 1,916 checks each side, and the same most optimistic and most
pessimistic checks as in the table above. Of the group figures below only the register outputs
moved, by at most 0.02 ps (setup +0.10 and -0.03 ps, hold +0.01 and -0.09 ps at SS), and the three
faulty copies failed on the same checks, the ``irq`` figures 0.01 ps apart.

The single model's figures are the differences of the read-back of
``flow/views/check_timing_model.tcl`` in run ``release_1.1``, before that check takes out the terms
that the single model cannot carry, and leave out the reset pins. Each group's worst difference at SS
in run ``pair_second``:

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Group
     - Checks
     - Setup, most optimistic and pessimistic (ps)
     - Hold, most optimistic and pessimistic (ps)
   * - AXI in
     - 552
     - -1.09, -6.74
     - +6.10, +0.98
   * - AXI out
     - 904
     - +0.08, -0.03
     - +0.02, -0.08
   * - ``irq``
     - 4
     - +0.00, -0.01
     - +0.01, -0.00
   * - register in
     - 192
     - -1.28, -9.61
     - +8.69, +1.16
   * - register out
     - 132
     - +0.10, -0.01
     - +0.03, -0.09
   * - resets
     - 4
     - -3.29, -4.54
     - not timed
   * - scan in
     - 64
     - -1.06, -4.42
     - +4.00, +0.96
   * - scan out
     - 64
     - +0.62, -0.06
     - +0.08, -0.50

Faulty pairs
~~~~~~~~~~~~

``pair-check-cases`` writes a faulty copy of one model at a time with ``tests/cases/pair_faults.tcl``
and passes only if the read-back at SS stops with the message that names the fault (run
``pair_second``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Message
   * - late model without the hold group of ``m_axi_arready``
     - ``m_axi_arready hold: 2 timed edges in the block, 0 through the pair``
   * - clock to ``irq`` in the early model derated by 0.95, so that the SoC derates it twice
     - ``irq hold (rise): block 162.46, pair 368.14, -19.80 ps pessimistic``
   * - ``m_axi_arready`` setup in the late model as the release 1.1 model has it, without derates
     - ``m_axi_arready setup (rise): block 51.05, pair 353.87, +35.52 ps optimistic``

Not checked
~~~~~~~~~~~

The check arcs hold for a driver like the sign-off ``BUFx4_ASAP7_75t_L``. A weaker driver gives a
slower transition at the pin, which the single-valued arcs do not follow. The read-back times every
output at the constraints' 10 fF, so the tables are compared at one load only. The ``scan_en`` arcs
were not compared, because the ``func`` constraints give ``scan_en`` no input delay. The models carry
no power. Figures rest on the SRAMs' typical-only views and are estimates.
