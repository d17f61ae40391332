Release 1.2 run
===============

The release run of release 1.2 went from a clean clone of commit ``56390c8`` with ``build/`` empty,
in one piece, on eleven threads::

    make signoff-eco2 SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11

It rebuilt the release 1.0 database from the frozen RTL, ran ECO 1 on it and built the release 1.1
database, synthesized the patched copy, ran ECO 2 on the release 1.1 database, then fill, final
report and GDS of the ECO 2 database, built the hand-off views and the timing-model pair and read
each back with the pair's faulty copies, ran the whole ``signoff`` run of ``lamu_isp_eco2`` with the
release bars in both modes at both corners, and then the own checks. It ran from 11:45 to 14:09,
144 minutes in all. From 12:52 the release 1.0 ``make signoff`` ran in the same checkout on four
threads at lower priority, and from 13:46 the release 1.1 ``make signoff-eco1`` (below). The
machine was faster than that of run ``release_1.1``, which took 201 minutes. Slack, power and IR
figures rest on the SRAMs' typical-only views and are estimates.

It ended ``SIGNOFF PASS lamu_isp_eco2: 31 passed; not applicable: antenna, rebuilt, levels``, every
own check passed, ``make`` exited 0, and ``signoff/pending`` is empty. The DRC deck ran on the 58
windows of seed 0, the default. The record check found every figure within 2% of the
``lamu_isp_eco2`` rows of ``runs/signoff.csv`` (run ``eco2_second``), and each is equal to them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Stage
     - Ended
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - release 1.0 synthesis
     - 11:48
     - not timed
     - not timed
     -
   * - floorplan
     - 11:50
     - not timed
     - not timed
     -
   * - placement
     - 11:59
     - not timed
     - not timed
     - 16 chains stitched
   * - clock tree and repair
     - 12:03
     - +0.10
     - +9.66
     -
   * - global and detailed route, extracted
     - 12:23
     - +4.40
     - +2.39
     - no marker
   * - release 1.0 ECO stage
     - 12:46
     - +6.53
     - +4.76
     - DRT-1231 on ``u_register_file.height[4]`` as in run ``release_1.0``, then every net routed
   * - release 1.0 fill, report, GDS
     - 12:51
     -
     -
     -
   * - ECO 1 (``eco/eco1.tcl``)
     - 13:00
     - +6.53
     - +4.76
     - 27 cells, 70 changed nets, router 316, 22, 20, 0 markers
   * - ECO 1 fill, report, GDS
     - 13:06
     -
     -
     -
   * - ECO 2 (``eco/eco2.tcl``)
     - 13:16
     - +6.49
     - +4.76
     - 705 cells in 50 clusters, 50 tie nets, router 282, 126, 128, 28, 0 markers, no DRT-1231
   * - ECO 2 fill, report, GDS
     - 13:23
     -
     -
     -
   * - views and their read-back
     - 13:35
     -
     -
     - every view read back; single models within 8 ps of the block after their known terms
   * - model pair, read-back and faulty copies
     - 13:43
     -
     -
     - every check within 10 ps, three faulty copies failed
   * - whole ``signoff`` of ``lamu_isp_eco2``
     - 14:05
     - +6.5
     - +4.8 (FF)
     - SIGNOFF PASS, five bypass faults caught
   * - own checks
     - 14:09
     -
     -
     - all passed; 163 re-routed nets, 113 moved by the router

The stage slack figures are the flow's own extraction, and the signoff row's are sign-off's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - setup at SS, func and shift
     - +6.495 ps, +552.7 ps
     - 0
   * - hold at SS, TT and FF
     - +18.1, +13.5 and +4.8 ps
     - 0
   * - port skew of ``clk`` and ``reg_clk`` at SS
     - 31.4 ps and 7.3 ps
     - 47.15 ps and 250 ps
   * - clock-pin slew
     - 49.1 ps
     - 60 ps
   * - static IR drop, VSS and VDD
     - 2.08% and 1.96%
     - 3%
   * - power on the workload
     - 109.66 mW, 87.0 mW in the SRAMs
     -
   * - router markers, DRC deck, LVS opens and shorts
     - 0, 0, 0 and 0
     - 0
   * - cells added, moved, nets re-routed
     - 705, 0, 163
     - 705, 0, 180
   * - equivalence with the patched RTL's synthesis
     - 6120 registers, 322 outputs and 1101 macro inputs proved
     -
   * - mutants, all and in control
     - 96.7% and 95%
     - 85% and 70%
   * - line and branch coverage
     - 100% and 100%
     - 90%
   * - bypass faults caught
     - 5 of 5
     - 5

The own checks gave: every cell on the approved list (124,868 instances with fill), SLVT 7.5% (3,744
of 50,205 logic instances), the floorplan check met with 6,120 scan flip-flops on 16 chains and the
50 spare flip-flops off them, scan shift through 16 chains (1,660 cycles at 10 ns), the clock report
at SS and FF with nothing missed, the four-state simulation of the patched RTL with ID 0x4C4D0101,
and 224 VDD and 176 VSS feed points. The floorplan check failed on the copy with an unchained
flip-flop, as it must (``6120 of 6121 scan flip-flops on the chains``).

Releases 1.0 and 1.1 still build
--------------------------------

The run rebuilt release 1.0 and 1.1 with the stage figures of runs ``release_1.0`` and
``release_1.1``, and the release 1.0 ECO stage stopped on the same DRT-1231 before routing every
net. The layout dumps of those runs were not kept, so the dumps could not be compared line by line
with them. Instead, the pictures that ``scripts/layout_picture.py`` draws from this run's dumps are
the same files, byte for byte, as ``runs/routed.png`` and ``runs/eco1.png``, which were drawn from
the databases of those runs. The SHA-256 of this run's dumps, for later runs to compare:

.. code-block:: text

    release 1.0  c4f9b237cf803928c5f9a80d322e515655596cb30ca7c68597b61fa4b066dcb0
    release 1.1  e74241f4ce79c578189a494f1f68170c1b3e5f04d3feb2b8eddac407c6d36738  (27 mark lines)
    release 1.2  a4924017b6362b125f495bf6eaaeb46c05e9dfc3afd2dd4f1eeffe6095dfd7ec  (705 mark lines)

In the same checkout, ``make signoff SIGNOFF_FLAGS=--release FLOW_CORES=4 SIGNOFF_CORES=4`` built the
release 1.0 views, read them back and ran the whole ``signoff`` run of ``lamu_isp`` and its own
checks. It ended ``SIGNOFF PASS lamu_isp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` at 13:46, with every own check passed and the record check equal to the ``lamu_isp``
rows. After it, ``make signoff-eco1`` with the same settings did the same for release 1.1. It ended
``SIGNOFF PASS lamu_isp_eco1: 31 passed; not applicable: antenna, rebuilt, levels`` at 14:41, one
check more than run ``release_1.1``, because the five bypass faults are now ``[[fault]]`` entries of
``lamu_isp_eco1`` and each was caught. Every own check passed, and the record check found each
figure equal to the ``lamu_isp_eco1`` rows. ``make eco2-slack`` then compared the two ``signoff``
runs (run record "ECO 2: spare cells on the release 1.1 layout", section Slack and checks).

Same as run eco2_second
-----------------------

ECO 2 in this run placed the same 705 spares (the picture drawn from its dump is
``runs/eco2.png`` byte for byte), the router moved the same 113 nets as listed in the run record
"ECO 2: spare cells on the release 1.1 layout", and the distances and the trial mapping of the ECO 1
cells are the same lines. The model pair read back with the same figures as run ``pair_second``,
and every ``signoff`` figure equals the ``lamu_isp_eco2`` rows of ``runs/signoff.csv``.
