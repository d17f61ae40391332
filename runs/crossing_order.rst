Crossing order: release 1.2 signed off with the 400 ps bound
============================================================

Cause
-----

The core launches six signals into the register side one ``clk`` cycle (943 ps) apart, and the
register side relies on seeing them in that order: the core reset level before the toggles that the
reset clears, busy before the capture acknowledge, the error events before the done event, and busy
falling after it. Both mode files bound every ``clk`` to ``reg_clk`` path to 943 ps without the clock
latencies, and nothing bounded the difference between two such paths. A 930 ps reset-level path and
a 20 ps toggle path launched one cycle later would both meet that bound and arrive within about 30
ps of each other, so the clock skew could reverse them and a ``reg_clk`` edge between the two would
see a false DONE, error or capture acknowledge on a core reset.

Fix
---

``flow/constraints/lamu_isp_crossing_order.sdc`` bounds the paths into the six first synchronizer
stages (``u_core_reset_sync``, ``u_busy_sync``, ``u_acknowledge_sync``, ``u_done_sync``,
``u_read_error_sync`` and ``u_write_error_sync`` in ``u_config_sync``) to 400 ps from ``clk``
without the clock latencies, so two of them differ by at most 400 ps against the 943 ps between
their launches. ``lamu_isp_eco2``, the sign-off of the current release, reads it after each mode's
own file. The flow does not read it, so the layout is that of release 1.2, and the configurations
of releases 1.0 and 1.1 are unchanged. ``make crossing-order`` times the six endpoints in a
sign-off run's own set-up at every mode and corner, and ``make crossing-order-case`` shows the check
failing on all six once the bound is taken out of the resolved constraints (there each is timed
against 943 ps).

Runs
----

The database was rebuilt from an empty ``build/`` in one piece on eleven threads by ``make
signoff-eco3 SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11`` on a clean clone of commit
``f8352d0``, from 03:23 to 05:52: release 1.0 from the frozen RTL, ECO 1, ECO 2, fill, final report
and GDS. The run was stopped at 05:52, once the ECO 2 GDS was written, as ECO 3 is not part of this
change. No input of the flow differs between ``f8352d0`` and the commits below. The layout dump of
the ECO 2 database has the SHA-256 that run ``release_1.2`` recorded (``a4924017...``), so the
database signed off here is release 1.2's.

In that checkout, moved to commit ``ce19dcc``, ``signoff run signoff/lamu_isp_eco2.toml --only
timing --record`` (run ``order_record``, 05:58 to 06:07) renewed the timing rows of
``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 534 s
    figures: period_ns=0.943 setup_slack_ns=0.006495 hold_slack_ns=0.004761 timed_endpoints=27242
    exceptions=19 excepted_endpoints=1404 max_delays_ns=1.343

The exceptions rise from 18 to 19 and the excepted endpoints from 1,392 to 1,404 (the six
endpoints in both modes). Setup and hold slack are unchanged.

The checkout was then moved to commit ``6dba337``, which holds those rows, and ``make signoff-eco2
SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11`` ran from 06:16 to 07:30 (run
``order_signoff``). It reused the databases, built the views and the model pair and read each
back, ran the whole ``signoff`` run of ``lamu_isp_eco2`` with the release bars, and then the own
checks, ``make crossing-order`` and ``make crossing-order-case`` among them. It ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lamu_isp_eco2: 31 passed; not applicable: antenna, rebuilt, levels

and ``make`` exited 0. Every figure equals the renewed rows. The shift mode's worst setup is now the
core reset level against 400 ps (+9.7 ps at SS, +552.7 ps before), and at TT and FF the same path
is the worst setup endpoint of both modes (+105.3 and +159.9 ps). The other figures are those of
run ``release_1.2``: setup +6.495 ps at SS, hold +4.761 ps at FF, port skew 31.4 ps, clock slew
49.1 ps, IR drop 2.08%, power 109.66 mW (estimates on the SRAMs' typical-only views). The own
checks gave the release 1.2 figures: SLVT 7.5% (3,744 of 50,205), 16 chains of 6,120 flip-flops
shifting, 50 spares off the chains, 224 VDD and 176 VSS feed points. The six endpoints gave the
same slack as in run ``order_record``.

Slack of the six endpoints
--------------------------

``make crossing-order`` on run ``order_record``, in ps. Each path starts at a ``clk`` flip-flop and
is timed against the 400 ps bound. The ``func`` and ``shift`` figures are equal, because the bound
ignores the clock periods and both modes time the D pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - First stage, launched from
     - SS
     - TT
     - FF
   * - ``u_core_reset_sync``, ``core_reset_n``
     - +9.7 (349.4 arrival)
     - +105.3
     - +159.9
   * - ``u_busy_sync``, ``busy_level``
     - +268.6
     - +309.8
     - +333.8
   * - ``u_acknowledge_sync``, ``acknowledge_toggle``
     - +266.1
     - +308.3
     - +332.4
   * - ``u_done_sync``, ``done_toggle``
     - +249.9
     - +299.9
     - +326.6
   * - ``u_read_error_sync``, ``read_error_toggle``
     - +250.0
     - +300.8
     - +327.5
   * - ``u_write_error_sync``, ``write_error_toggle``
     - +258.9
     - +307.1
     - +332.0

The core reset level leaves the stretch register through the buffers of the core's reset net,
which reaches every reset flip-flop of the core, and at SS it keeps 9.7 ps of the bound. The five
others arrive within 117 ps. The worst path at SS in ``func``:

.. code-block:: text

    Startpoint: core_reset_n$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_config_sync.u_core_reset_sync.stage1$_DFF_P_
              (rising edge-triggered flip-flop clocked by reg_clk)
    Path Group: path delay
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0 ^ core_reset_n$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_L)
      78.6   78.6 v core_reset_n$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
      88.0  166.6 ^ _43446_/Y (INVx4_ASAP7_75t_R)
      54.1  220.7 ^ place5239/Y (BUFx5_ASAP7_75t_L)
     104.6  325.3 ^ place5238/Y (BUFx5_ASAP7_75t_L)
      24.2  349.4 ^ u_config_sync.u_core_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            349.4   data arrival time

     400.0  400.0   max_delay
     -40.9  359.1   library setup time
            359.1   data required time
    -------------------------------------------------------
              9.7   slack (MET)

ECO 3
-----

``lamu_isp_eco3``, the sign-off of ECO 3 (revision 0x0102), reads the same file after each mode's
own file, and ``make signoff-eco3`` runs ``make crossing-order`` and ``make crossing-order-case`` on
its ``signoff`` run (``ORDER_RUN=build/signoff/lamu_isp_eco3``).

Run ``order_rebuild`` rebuilt every database from an empty ``build/`` in a new checkout of commit
``2567ad0``, from 15:25 to 18:09: ``make eco2-final FLOW_CORES=11`` (release 1.0, ECO 1, ECO 2,
fill, final report and GDS), then ``make eco3-final FLOW_CORES=7``, the thread counts of runs
``release_1.2`` and ``eco3_first``. No input of the flow differs between that commit and the ones
below. The layout dump of the ECO 2 database has the SHA-256 of run ``release_1.2``
(``a4924017...``), and the ECO 3 stage again took five attempts and changed the 40 nets of the edit
list.

- Run ``order_eco2_signoff``: ``make signoff-eco2 SIGNOFF_FLAGS=--release FLOW_CORES=4
  SIGNOFF_CORES=4`` at commit ``5963552`` on that database, 17:46 to 19:15. It built the release
  1.2 views and model pair and read each back, and ran the whole sign-off and the own checks. It
  ended **SIGNOFF PASS lamu_isp_eco2: 31 passed; not applicable: antenna, rebuilt, levels**, with
  the record check, and ``make`` exited 0. Its figures equal run ``order_record``'s, and its six
  slacks equal the release 1.2 column below. This run is also the release 1.2 set-up that ``make
  eco3-endpoints`` and ``make eco3-arcs`` read.
- Run ``order_eco3_record``: ``make record-eco3 FLOW_CORES=7 SIGNOFF_CORES=7`` at commit
  ``5963552``, 18:12 to 18:57. It ended **SIGNOFF PASS lamu_isp_eco3: 30 passed; not applicable:
  antenna, rebuilt, levels, record** and renewed the ``lamu_isp_eco3`` rows:

  .. code-block:: text

      PASS  slack        36 of 36 items passed, 241 s
      PASS  exceptions   3 of 3 items passed, 767 s
      figures: ... power_mw=109.66 period_ns=0.943 setup_slack_ns=0.006493 hold_slack_ns=0.004761
      timed_endpoints=27246 exceptions=19 excepted_endpoints=1404 max_delays_ns=1.343

  The exceptions rise from 18 to 19, the excepted endpoints from 1,392 to 1,404 and max_delays_ns
  from 0.943 to 1.343. Every other row is unchanged from run ``eco3_record``, setup and hold
  included.
- Run ``order_eco3_signoff``: ``make signoff-eco3 SIGNOFF_FLAGS=--release FLOW_CORES=7
  SIGNOFF_CORES=11`` at commit ``1e3496b``, which holds those rows, from 19:15 to 20:39. It built
  the ECO 3 views and model pair and read each back, compared the LEF, pin order and masks with
  release 1.2, ran the whole ``signoff`` run of ``lamu_isp_eco3`` with the release bars, and then
  the own checks, ``make crossing-order`` and ``make crossing-order-case`` on this run among them.
  It ended::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS lamu_isp_eco3: 31 passed; not applicable: antenna, rebuilt, levels

  and ``make`` exited 0. The six slacks equal those of run ``order_eco3_record``, and the failing
  case found all six timed against 943 ps once the bound was taken out.

Slack of the six endpoints in ECO 3
-----------------------------------

``make crossing-order`` on run ``order_eco2_signoff`` (release 1.2) and on run
``order_eco3_record`` (ECO 3), in ps against 400 ps. ``func`` and ``shift`` are equal in both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - First stage
     - SS 1.2
     - SS ECO 3
     - TT 1.2
     - TT ECO 3
     - FF 1.2
     - FF ECO 3
   * - ``u_core_reset_sync``
     - +9.7
     - +9.6
     - +105.3
     - +105.3
     - +159.9
     - +159.8
   * - ``u_busy_sync``
     - +268.6
     - +268.6
     - +309.8
     - +309.7
     - +333.8
     - +333.8
   * - ``u_acknowledge_sync``
     - +266.1
     - +266.1
     - +308.3
     - +308.3
     - +332.4
     - +332.4
   * - ``u_done_sync``
     - +249.9
     - +250.3
     - +299.9
     - +300.6
     - +326.6
     - +326.7
   * - ``u_read_error_sync``
     - +250.0
     - +250.0
     - +300.8
     - +300.8
     - +327.5
     - +327.5
   * - ``u_write_error_sync``
     - +258.9
     - +258.9
     - +307.1
     - +307.1
     - +332.0
     - +332.0

None of the path nets of the core reset level (``_08590_``, ``net5229``, ``net5228``) is on ECO
3's edit list. At SS its arrival reads 349.5 ps against 349.4 in release 1.2, with the same cells
and the same stage delays to 0.1 ps, so ECO 3 meets the bound by 9.6 ps and no repair was made:

.. code-block:: text

    Startpoint: core_reset_n$_SDFF_PN0_ (clocked by clk)
    Endpoint: u_config_sync.u_core_reset_sync.stage1$_DFF_P_ (clocked by reg_clk)
       Cap   Slew  Delay   Time   Description
             29.2    0.0    0.0 ^ core_reset_n$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_L)
      25.6   83.1   78.6   78.6 v core_reset_n$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
       8.1   68.3   88.0  166.6 ^ _43446_/Y (INVx4_ASAP7_75t_R)
      25.8   75.8   54.1  220.7 ^ place5239/Y (BUFx5_ASAP7_75t_L)
      33.0   97.1  104.6  325.3 ^ place5238/Y (BUFx5_ASAP7_75t_L)
            118.1   24.2  349.5 ^ u_config_sync.u_core_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   400.0  400.0   max_delay
                   -40.9  359.1   library setup time
                            9.6   slack (MET)

Not done
--------

- No run of ``make signoff-eco2`` or ``make signoff-eco3`` in one piece from an empty ``build/`` on
  a clean clone: the databases come from run ``order_rebuild`` above, and the sign-off runs reused
  them.
- The SDC views of releases 1.2 and 1.3 are written from the mode files alone and leave the bound
  out.
- The margin of 9.6 ps at SS on the core reset level is thin. A later change to those nets would
  show in this check and in the ``slack`` check of ``signoff``.
