# Lamu-ISP

Lamu-ISP is the tiled raw-Bayer denoise and filter engine of a phone camera SoC. It reads 12-bit
Bayer frames from DRAM in 64 x 32 tiles over an AXI4 read port, replaces pixels that stand out from
their eight same-colour neighbours, applies a 5 x 5 kernel with six coefficients per Bayer phase in
four filter lanes, and writes the result back over an AXI4 write port. From release 1.1 the
replacement can be turned off for a frame, and from revision 0x0102 a START can clear the status
that the last frame left. Software programs it over a register port on its own clock. The block is one flat level, `lamu_isp`, on ASAP7 with the
yield-approved cell list, at 1.06 GHz (943 ps), with about 47,500 instances and 14 SRAM macros.

![Routed layout of release 1.2](runs/eco2.png)

The picture shows the routed design of release 1.2 (run `release_1.2`), flip-flops coloured by
unit: tile-buffer banks in two rows of three pairs with their channels, the halo cache under the
read-port pins, the write-back buffer on the east side and the keep-out (red) at the north-east
corner. The pink squares mark the 705 spare cells of ECO 2 in their 50 clusters. Release 1.1
(`runs/eco1.png`) is the same layout without them, and release 1.0 (`runs/routed.png`) is that
layout without the 27 cells of ECO 1. ECO 3 (`runs/eco3.png`, and `runs/eco3_detail.png` around the
edit) uses 17 of the spares, outlined, with its new wires in red and the wires it cut in blue.

## Status

Three releases are signed off, each by a run of its make target with the release bars on a clean
clone of its commit, with `build/` empty, on eleven threads (`SIGNOFF_FLAGS=--release FLOW_CORES=11
SIGNOFF_CORES=11`).

- Release 1.0 is commit `a937171`, revision 0x0100. `make signoff` took the frozen RTL
  through synthesis, floorplan, placement, clock tree, routing, the ECO stage, fill and GDS, built
  the hand-off views and read each back, and ran the whole `signoff` run and the own checks in 141
  minutes (run `release_1.0`, `runs/release_1_0.rst`). It ended **SIGNOFF PASS** with 29 checks
  passed.
- Release 1.1 is commit `ebcf6af`, revision 0x0101: release 1.0 with ECO 1, which adds
  BYPASS (THRESHOLD bit 8) to turn the pixel replacement off for a frame. The ECO is a script on the
  release 1.0 routed database (`eco/eco1.tcl`) that adds 6 scan flip-flops and 21 gates in free
  sites, moves no cell and routes only the 70 changed nets. `make signoff-eco1` ran in one piece in
  201 minutes (run `release_1.1`, `runs/release_1_1.rst`) and ended **SIGNOFF PASS** for
  `lamu_isp_eco1` with 30 checks passed.
- Release 1.2 is commit `56390c8`, revision 0x0101: release 1.1 with ECO 2, which adds 705 spare
  cells in 50 clusters for a later metal-only change (`eco/eco2.tcl`), and with a late and an early
  timing model for each corner. ECO 2 places the spares in free sites of the release 1.1 routed
  database, moves no cell and routes only the 50 tie nets. `make signoff-eco2` rebuilt the release
  1.0 and 1.1 databases, ran ECO 2, fill and GDS, built the views and the model pair and read each
  back, and ran the whole `signoff` run of `lamu_isp_eco2` and the own checks in one piece in 144
  minutes (run `release_1.2`, `runs/release_1_2.rst`). It ended **SIGNOFF PASS** for
  `lamu_isp_eco2` with 31 checks passed. In the same checkout, `make signoff` and `make
  signoff-eco1` rebuilt releases 1.0 and 1.1 and ended **SIGNOFF PASS** again.
- Release 1.2 is signed off again at commit `6dba337` with the 400 ps bound on the six
  crossings whose order the register side relies on (*Lamu-ISP Specification*, section Control).
  `lamu_isp_eco2` reads the bound from `flow/constraints/lamu_isp_crossing_order.sdc`, which the
  flow does not read, so the layout is release 1.2's. The database was rebuilt in one piece from an
  empty `build/` on a clean clone of `f8352d0`, whose flow inputs are the same, and its layout dump
  equals run `release_1.2`'s. In that checkout, moved to the commit above, `make signoff-eco2
  SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11` built the views and the model pair, read
  each back, and ran the whole `signoff` run and the own checks. It ended **SIGNOFF PASS** for
  `lamu_isp_eco2` with 31 checks passed (run `order_signoff`, `runs/crossing_order.rst`).
  The six paths meet the bound at SS, TT and FF in both modes, the worst by 9.7 ps at SS (the core
  reset level, 349.4 ps), and `make crossing-order-case` shows the check failing on all six once
  the bound is taken out.
- Release 1.2 is signed off a third time on databases rebuilt from an empty `build/` in a new
  checkout of `2567ad0` (run `order_rebuild`, whose ECO 2 layout dump again equals run
  `release_1.2`'s): at commit `5963552`, `make signoff-eco2 SIGNOFF_FLAGS=--release FLOW_CORES=4
  SIGNOFF_CORES=4` reused them and ended **SIGNOFF PASS** for `lamu_isp_eco2` with 31 checks passed
  and every own check passed (run `order_eco2_signoff`, `runs/crossing_order.rst`).

ECO 3, for release 1.3 (revision 0x0102), is built and signed off on the working build but is not
yet a release, because its one uninterrupted run from a clean checkout has not been made:

- ECO 3 adds CLEAR_ON_START (CTRL bit 2) as a metal-only change on the release 1.2 routed database,
  from 17 of its spares: no cell is added, removed, resized or moved, 40 nets change, and only M1 to
  M4 and V1 to V3 change (`runs/eco3.rst`). The stage and its sign-off ran on the scripts of commit
  `ac19d05`; later commits add the status rule to the model patch, drop a make prerequisite that
  wrote the pair twice, and change documents. On
  the database of run `eco3_first`, `signoff run
  --record` ended **SIGNOFF PASS** for `lamu_isp_eco3` with 30 checks passed (run `eco3_record`, which
  wrote its rows of `runs/signoff.csv`), and a whole run without `--record` ended **SIGNOFF PASS**
  with 31 checks passed, the record check included (run `eco3_signoff`). On the same build the own
  checks of `make signoff-eco3` passed, each run on its own: the views' read-back, the pair's
  read-back with its faulty copies, the floorplan check and its failing cases, scan shift, the cell
  list and SLVT share, the re-routed nets and the ECO endpoints. The LEF, pin-order and mask
  comparison ran by hand with the commands of `make eco3-compare`, and the power-source check of
  release 1.0, whose input ECO 3 does not change, was not run again.
- `lamu_isp_eco3` reads the crossing-order bound in both modes, as `lamu_isp_eco2` does, and
  `make signoff-eco3` runs the crossing-order check and its failing case on its `signoff` run. On
  the ECO 3 database rebuilt in run `order_rebuild`, `make record-eco3` at commit `5963552` ended
  **SIGNOFF PASS** for `lamu_isp_eco3` with 30 checks passed and renewed its rows (run
  `order_eco3_record`: 19 exceptions, 1,404 excepted endpoints, setup and hold unchanged). The six
  ordered crossings meet 400 ps at SS, TT and FF in both modes, the worst by 9.6 ps at SS (the core
  reset level, 349.5 ps, against 9.7 ps in release 1.2), so no repair was needed
  (`runs/crossing_order.rst`).
- At commit `1e3496b`, which holds those rows, `make signoff-eco3 SIGNOFF_FLAGS=--release
  FLOW_CORES=7 SIGNOFF_CORES=11` reused the rebuilt databases, built and read back the ECO 3 views
  and model pair, and ended **SIGNOFF PASS** for `lamu_isp_eco3` with 31 checks passed, the record
  check included. Every own check passed, `make crossing-order` with the same six slacks and `make
  crossing-order-case` failing on all six once the bound is taken out (run `order_eco3_signoff`).
- Not done: `make signoff-eco3` in one piece on a clean clone with the release bars, with `make
  signoff-eco2` in the same clone. Release 1.3 gets its commit and its column from that run.

`signoff/pending` is empty. Timing, power and IR figures rest on the SRAMs' typical-only views and
are estimates.

| Target | Limit | Release 1.0 (run `release_1.0`) | Release 1.1 (run `release_1.1`) | Release 1.2 (runs `release_1.2`, `order_signoff`, `order_eco2_signoff`) | ECO 3 (runs `eco3_record`, `eco3_signoff`, `order_eco3_record`, `order_eco3_signoff`) |
|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps | +6.5 ps (shift +552 ps) | +6.5 ps (shift +553 ps) | +6.5 ps (shift +553 ps) | +6.5 ps (shift +553 ps) |
| hold at SS and FF | 0 ps | +4.8 ps at FF, +18.1 ps at SS | +4.8 ps at FF, +18.1 ps at SS | +4.8 ps at FF, +18.1 ps at SS | +4.8 ps at FF, +18.1 ps at SS |
| ordered crossings into the register side | 400 ps without clock latencies (*Lamu-ISP Specification*, section Control) | not bound | not bound | +9.7 ps at SS, +105.3 ps at TT, +159.9 ps at FF, both modes | +9.6 ps at SS, +105.3 ps at TT, +159.8 ps at FF, both modes |
| clock | port-register skew 47.2 ps, clock-pin slew 60 ps | port skew 32.0 ps, clock slew 49.1 ps | port skew 31.4 ps, clock slew 49.1 ps | port skew 31.4 ps, clock slew 49.1 ps | port skew 31.4 ps, clock slew 49.1 ps |
| slew, capacitance and fanout | Liberty's | met in both modes | met in both modes | met in both modes | met in both modes |
| tile time | 600 cycles | 543 cycles | 543 cycles | 543 cycles | 543 cycles |
| latency, tile-buffer read to write-back write | 10 cycles | 10, asserted on every word | 10, asserted on every word | 10, asserted on every word | 10, asserted on every word |
| SLVT share | 25% of instances | 6.3% | 6.3% | 7.5% | 7.5% |
| cells outside the approved list | none | none (synthesized, post-tree, routed) | none (patched synthesis, ECO database) | none (ECO 2 database) | none (doubly patched synthesis, ECO 3 database) |
| size | about 50,000 instances | 47,475 synthesized, 49,617 placed | 47,851 in the patched synthesis, 49,644 placed (27 added) | 50,349 placed (705 spares added) | 50,349 placed (17 spares used, none added) |
| die area (goal) | 27,085 um2 | 232.74 x 116.37 um (27,084 um2), 53.7% routed outside the keep-out | the same outline | the same outline | the same outline |
| keep-out, pin edges, macro spacing | 28 x 22 um; AXI north, register port west; 0.072 um | met, LEF read back | met, the same LEF | met, the same LEF | met, the same LEF byte for byte |
| routing | M2-M7, no marker | no marker | no marker, 85 nets re-routed (70 changed) | no marker, 163 nets re-routed (50 tie nets) | no marker, 40 nets re-routed (the edit list) |
| static IR drop | 3% per rail | 2.08% (VSS), 1.96% (VDD) | 2.08% (VSS), 1.96% (VDD) | 2.08% (VSS), 1.96% (VDD) | 2.08% (VSS), 1.96% (VDD) |
| power on the workload | | 109.6 mW, 87.0 mW in the SRAMs | 109.7 mW, 87.0 mW in the SRAMs | 109.7 mW, 87.0 mW in the SRAMs | 109.7 mW, 87.0 mW in the SRAMs |
| DRC, LVS, equivalence, RTL match, crossings, gate-level bench | pass; DRC on 58 of the die's 288 windows of 10 um in each `signoff` run, another draw for each seed | pass, DRC windows of seed 0 (the default) | pass (equivalence with the patched RTL's synthesis), DRC windows of seed 0 | pass (equivalence with the patched RTL's synthesis), DRC windows of seed 0 | pass (equivalence with the doubly patched RTL's synthesis), DRC windows of seed 0 |
| frozen (ECO only) | placement, pins, pin order, outline, clock tree | | 0 cells moved, 27 added of 27 allowed, 85 nets re-routed of 90 allowed | 0 cells moved, 705 added of 705 allowed, 163 nets re-routed of 180 allowed (50 tie nets) | base layers, M5 to M9 and V4 to V8 unchanged; 0 cells added, removed, resized or moved; 40 nets re-routed of 40 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | 96.7% and 95% (patched RTL) | 96.7% and 95% (patched RTL) | 96.7% and 95% (doubly patched RTL) |
| hand-made faults | each caught | | 5 of 5 caught (`make signoff-eco1` in run `release_1.2`) | 5 of 5 caught by the bypass run | 13 of 13 caught (5 of the bypass, 8 of the clear) |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (patched RTL) | 100% and 100% (patched RTL) | 100% and 100% (doubly patched RTL) |
| scan | 16 chains, one domain each | 380 to 397 flip-flops, all shift | 381 to 398 flip-flops, all shift | 381 to 398 flip-flops, all shift, 50 spare flip-flops off the chains | 381 to 399 flip-flops, all shift, 1 spare on chain 15, 49 off the chains |
| hand-off views | read back as the SoC reads them | pass | pass | pass, every check through the model pair within 10 ps of the block | pass, pair within 10 ps, outputs at 7 loads and `scan_en` within 10 ps |

The IR-drop and power figures count the SRAM power about twice (see below). `runs/signoff.csv`
holds the figures of `lamu_isp` from a whole run with `--record` on the closure build, those of
`lamu_isp_eco1` from one on the ECO database of run `eco1_first`, those of `lamu_isp_eco2` from
one on the ECO 2 database of run `eco2_second` with the timing rows renewed with the crossing-order
bound (run `order_record`), and those of `lamu_isp_eco3` from one on the ECO 3
database of run `order_rebuild` with the bound (run `order_eco3_record`). Each release run's figures lie within the record
check's 2% of them. What changes for the SoC between the releases, the integration figures, the port
arcs and the orientation rules are in *Lamu-ISP Integration Notes*. `runs/eco1.rst` and
`runs/eco2.rst` give each ECO's cells, nets, chains and slack, `runs/eco3.rst` the edit list, the
cut, the trial route, slack and masks of ECO 3, and `runs/views.rst` the read-back of the views and
of the model pair.

### Known weaknesses

- The core reset level meets its 400 ps crossing bound by only 9.7 ps at SS in release 1.2 (run
  `order_record`) and 9.6 ps in ECO 3 (run `order_eco3_record`), because it taps the buffered reset
  net of the whole core. The SDC views leave the bound out, so an SoC that times the block flat must
  read `flow/constraints/lamu_isp_crossing_order.sdc` after the views (*Lamu-ISP Integration
  Notes*).
- The bench's core-reset pulse lasts one `clk` period, shorter than the five that *Lamu-ISP
  Interface*, section Resets, now requires, and its AXI slave stays in reset through the modelled
  synchronizer and stretch. The hazard of a bridge that leaves reset with `rst_n` is therefore not
  exercised. The bounds on DONE, BUSY and the capture wait, the holding of writes to unlisted
  configuration offsets and the 132-cycle write-response figure are stated in the documents but not
  asserted by the bench.
- The single Liberty models of releases 1.0 and 1.1 are optimistic: their input setup and hold arcs
  carry no on-chip variation derate, and each output's single clock-to-output arc is the slowest,
  so output hold at the receiver is optimistic. The read-back measures up to 39 ps at SS, and the
  integration notes ask the SoC for 40 ps of margin at SS (`runs/views.rst`). The model pair of
  release 1.2 replaces them, with 10 ps of margin at every corner.
- The pair's check arcs are single values for a pin driven like the sign-off `BUFx4_ASAP7_75t_L`.
  A weaker SoC driver gives a slower transition, which they do not follow (up to 15.7 ps of setup
  at SS between no transition and the sign-off driver's). The SoC's driver sees the pin as one
  lumped capacitance, so the pair is up to 9.6 ps pessimistic for setup and 8.7 ps optimistic for
  hold at the `reg_wdata` pins, whose block nets are the longest (run `pair_second`). The read-back
  compares the output tables at 10 fF only, and the models' `scan_en` arcs and their power were not
  compared with the block. The reset pins' arcs suit only a bound that counts clock latency.
- ECO 3 is not a release. Its databases were rebuilt from an empty `build/` (run `order_rebuild`)
  and its sign-off runs reused them, but `make signoff-eco3` has not run in one piece on a clean
  clone with the release bars.
- ECO 3's scratch router holds every other wire as special wiring, and it does not check
  end-of-line and corner rules against special wiring. The stage finds those markers with the
  router's own rule check after the splice and keeps them out of the next scratch route: run
  `eco3_first` needed five attempts, two for blocked anchors and two for keep-outs (`runs/eco3.rst`).
- The cluster 6 tie net ran over the M2 pin shape of the used flip-flop's D, so the cut split it,
  and ECO 3 joins the two parts again by one more new connection on M1 to M3. The AND2 at the three
  status bits stand 14 to 21 um away, because each cluster has one.
- ECO 3's floorplan check and pair read-back are copies of the release 1.2 scripts with the spare
  state and the load-point and `scan_en` comparisons added, because the originals are inputs of
  earlier releases and stay unchanged. The load-point comparison times the block the same way as
  the pair's writer, so a fault shared by both would not show.
- The bench finds the done cycle from the ports only. Every START that its sweep placed in the done
  cycle was accepted, so a START there that is ignored because BUSY still reads 1 was never
  produced. A reset of either domain between a clearing START and its capture is not exercised.
- The IR-drop and power figures count the SRAM power about twice: the sign-off limits' assumed 3
  and 6 mW per macro are added to the 3.0 mW that each macro's Liberty view gives (*Lamu-ISP
  Specification*, section Power grid and IR drop). The drop therefore errs high.
- The IR-drop analysis places the bump array symmetrically on the die and takes each bump as a
  16 um pad. Another phase of the SoC's array moves the worst point.
- Mirrored instances are not supported, because a mirrored pin would fall off the M5 and M7 tracks.
- Two mutants survive in each release. In release 1.0, removing the DONE sender's wait for a pending
  write error cannot be seen, because the earlier error of such a pair has already set WRITE_ERROR.
  In releases 1.1 and 1.2 the draw differs: sticking the `~m_axi_wvalid` term of the merger's frame
  end at 0 cannot be seen under legal AXI, because a burst's response never comes before its last
  write beat.
  In both, inverting one bit of the read-error spacing counter changes the spacing but still keeps
  each toggle level for more than a `reg_clk` period.
- No mutant of the release 1.1 draw touches the bypass logic, so the mutant figure does not measure
  the bypass runs. Five hand-made mutants of the patched RTL (gate removed, reset value 1, lanes fed
  the live register, read bit 8 missing, writes not held in the capture wait) are `[[fault]]`
  entries of `lamu_isp_eco1` and `lamu_isp_eco2` (`eco/faults/`), and the bypass run catches each.
- The bench's capture-wait check of BYPASS rests on the delayed `reg_ack` alone, because a write
  that escaped the hold would still land before the capture. BYPASS is not exercised with a
  one-cycle reset pulse, with another THRESHOLD than 0x20, or on a frame other than the 72 x 40
  case, and no release 1.0 run writes bit 8 and checks that the frame still replaces.
- The coverage exclusion of the write-back latency check's two-entry pop takes its whole line, so
  the arm that the bench reaches is no longer counted either.
- After a `clk` reset the bench sends its first START at the restart limit of *Lamu-ISP
  Interface*, section Reset timing, so a design that accepted a START earlier than the interface
  allows would not be caught. The short `reg_rst_n` pulse is not exercised between a START and its
  capture.
- The release 1.0 ECO stage routes only the changed nets first, and in runs `closure` and
  `release_1.0` that stopped on a pin without an access point (DRT-1231) on a register that the
  round had not touched. That flow then runs the stage again with every net routed, and the cause
  was not found (`runs/eco_incremental.rst`).
- ECO 1 moved 15 untouched neighbours besides its 70 changed nets, and ECO 2 moved 113 besides its
  50 tie nets, each listed in `runs/eco1.rst` and `runs/eco2.rst`. The router moves them while it
  repairs spacing at the new cells' pins. Holding every other wire in place was not tried. Neither
  ECO stage has a repair step: ECO 1 stops if any ECO endpoint misses timing, and none did. Neither
  ECO met DRT-1231, so their retry, which routes the net at such a pin as well and never every net,
  has not been exercised.
- The spare clusters stand in the emptiest window within 5 um of their grid points, which cut the
  moved neighbours from 152 to 113 but left 2,579 cells farther than 15 um from a cluster (99th
  percentile 18.7 um, worst 25.8 um by the halo cache, runs `eco2_second` and `release_1.2`). The
  trial mapping rebuilt every ECO 1 cell from spares, the read decode 20 to 29 um from its
  stand-ins.
- CI took 17 min 32 s alone on this machine with ECO 3's bench runs (run `ci_eco3`), and 17 min 8 s
  before them (run `ci_alone`), but 26 minutes beside an ECO 2 run on an earlier machine. Global placement of the frozen release 1.0 flow is more
  than half of it, and its timing-driven repair runs on one thread (`runs/ci.rst`).
- ECO 1 adds short paths from the register port's address and control inputs to `reg_rdata`, so
  some register-port input arcs of the release 1.1 models differ from release 1.0 by up to 98 ps at
  SS. The worst of each group moves by at most 10 ps (*Lamu-ISP Integration Notes*, section Release
  1.1).
- The AXI inputs keep about 500 hold buffers, because their capture registers sit later on the tree
  than the mean arrival that the port budgets count from (`runs/hold_buffers.rst`).
- The extraction in OpenROAD rewrites every routed wire, so the ECO stage keeps a copy of each wire
  across it. A later metal-only change must do the same (`runs/eco_incremental.rst`).
- About 1,550 net names in the filter lanes carry the checkout's path, because Yosys names the
  result of a function call after its source line, so the netlist and SPEF of two checkouts differ in
  those names alone.
- The three SPEF files are one extraction written three times, because the kit has one set of
  extraction rules, and the SRAM cells are empty in the GDS because the kit installs no layout for
  them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs
the design off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3, tclsh, GNU patch and KLayout's Python module (`$PYTHON_EXE`, for the
layout read-back). The `.ci/run` script installs make and patch if they are missing, and checks for
each tool that `make ci` calls.

## Running

The test command is

    make ci

It checks the reference model and that the committed cases are its output, runs `signoff` on the
locked limits, the testbench, mutants and coverage, runs the four-state simulation, runs the lock
check and the patched copies' testbenches of release 1.1 and ECO 3 with their four-state simulations, and, beside them,
takes the design through synthesis, floorplan and placement, holds the placed design to the cell
list, SLVT share, floorplan and scan targets, shifts every scan chain, and runs `signoff --early` on
the placed database.

| Target | Does |
|---|---|
| `make bench` | `signoff` on the testbench alone |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | clock tree, routing, the ECO round, fill and GDS |
| `make eco` | the ECO round on the routed database: repair on extracted parasitics, then routing of the changed nets, or of every net if that stops |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order, the cell-list script and its lists, into `build/views` |
| `make views-check` | each view read back in a fresh session with the installed kit alone, against the routed database and the block's own timing |
| `make views-check-cases` | the read-backs again on faulty copies of the views, each of which must fail |
| `make signoff` | release 1.0: everything from a clean checkout to GDS, the views and their read-back, the whole `signoff` run and the own checks, failing unless `signoff` ends SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | a whole `signoff` run on the built design that renews `runs/signoff.csv` |
| `make eco1-bench`, `make eco1-function` | `signoff` on the patched copy's testbench, and with mutants and coverage |
| `make eco1-route`, `make eco1-final` | ECO 1 on the release 1.0 routed database, then fill, final report and GDS |
| `make signoff-eco1` | release 1.1: the release 1.0 database, ECO 1, its views and their read-back, the whole `signoff` run of `lamu_isp_eco1` and the own checks, failing unless both pass |
| `make record-eco1` | a whole `signoff` run of `lamu_isp_eco1` that renews its rows of `runs/signoff.csv` |
| `make eco2-route`, `make eco2-final` | ECO 2 on the release 1.1 routed database, then fill, final report and GDS |
| `make eco2-pair` | the late and early model of each corner from the ECO 2 database, their read-back and faulty copies |
| `make eco2-spares`, `make eco2-rerouted` | distance from every cell to its nearest cluster and the trial mapping of ECO 1's cells; the nets whose wires differ from release 1.1 |
| `make signoff-eco2` | release 1.2: the release 1.0 and 1.1 databases, ECO 2, its views, the model pair and their read-back, the whole `signoff` run of `lamu_isp_eco2` and the own checks, failing unless both pass |
| `make record-eco2` | a whole `signoff` run of `lamu_isp_eco2` that renews its rows of `runs/signoff.csv` |
| `make eco2-slack` | slack of release 1.1's worst endpoints in the `signoff` runs of both releases, once both have run |
| `make crossing-order`, `make crossing-order-case` | the six ordered crossings against their 400 ps bound at every mode and corner of a sign-off run, `lamu_isp_eco2`'s unless `ORDER_RUN` and `ORDER_OUT` name another; the same check on constraints without the bound, which must fail |
| `make eco3-bench`, `make eco3-function` | `signoff` on the testbench of the copy patched for releases 1.1 and 1.3, and with mutants and coverage |
| `make eco3-route`, `make eco3-final` | ECO 3 on the release 1.2 routed database from its spares, then fill, final report and GDS |
| `make eco3-pair`, `make eco3-compare`, `make eco3-arcs` | the model pair of ECO 3 and its read-back at every load point and at `scan_en`; LEF and pin order against release 1.2 and the masks that change; the pair's arcs that differ from release 1.2 |
| `make eco3-endpoints`, `make eco3-rerouted` | slack of every ECO endpoint before routing; the nets whose wires differ from release 1.2 |
| `make signoff-eco3` | release 1.3: the release 1.0 to 1.2 databases, ECO 3, its views, the model pair and their read-back, the whole `signoff` run of `lamu_isp_eco3` and the own checks, the crossing-order check and its failing case on that run among them, failing unless both pass |
| `make record-eco3`, `make eco3-slack` | a whole `signoff` run of `lamu_isp_eco3` that renews its rows of `runs/signoff.csv`; slack of release 1.2's worst endpoints and every ECO endpoint in both runs |
| `make checks` | cell list, SLVT share and floorplan checks |
| `make scan-shift` | scan shift simulation through all 16 chains |

## Hand-off views

`make views` builds every view of release 1.0 from the routed database into `build/views`, after the
flow if needed, and `make views-check` reads each back as the SoC reads it. `make eco1-views` and
`make eco1-views-check` do the same for release 1.1 from the ECO database into `build/eco1/views`,
`make eco2-views`, `make eco2-views-check` and `make eco2-pair` for release 1.2 into
`build/eco2/views`, and `make eco3-views`, `make eco3-views-check` and `make eco3-pair` for ECO 3
into `build/eco3/views`. Nothing built is committed.

| File | View |
|---|---|
| `lamu_isp.gds` | routed layout (the SRAM cells are empty, as the kit installs no layout for them) |
| `lamu_isp.lef` | abstract: outline, pins, obstructions, keep-out open on M1-M4 |
| `lamu_isp_SS.lib`, `_TT.lib`, `_FF.lib` | timing models at 0.63 V 100 C, 0.7 V 25 C and 0.77 V 0 C (releases 1.0 and 1.1) |
| `lamu_isp_SS_late.lib`, `lamu_isp_SS_early.lib`, and those of TT and FF | from release 1.2, the late and early model of each corner, read as the SoC's maximum and minimum library |
| `spare_cells.txt` | from release 1.2, the name, cell, place and cluster of every spare cell, and from ECO 3 whether it is used |
| `lamu_isp.v` | routed netlist with scan, without tap, fill and decap cells |
| `lamu_isp_SS.spef`, `_TT.spef`, `_FF.spef` | extracted parasitics |
| `lamu_isp_func_<corner>.sdc`, `lamu_isp_shift_<corner>.sdc` | constraints of each mode, resolved at each corner |
| `pin_order.cfg` | pin order of each edge |
| `cell_list.tcl`, `cells/` | the cell-list script and the approved, do-not-use, removed and physical lists it built |

*Lamu-ISP Integration Notes* give the rules for placing the two instances, how to read the model
pair, and the margins that each release's timing models need.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.0, one module per file, frozen |
| `eco/` | ECO 1: the RTL and testbench patches, the patched copy's design description and synthesis settings, the ECO script and its make targets; ECO 2: the spare script, the model-pair scripts (`eco/views/`) and their make targets; `eco/faults/`: hand-made mutants of the bypass logic; `eco/eco3/`: ECO 3's RTL, bench and model patches, its faults, stage scripts, checks and make settings |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `flow/` | ORFS configuration, Tcl hooks, constraints by mode, pin order, cell-list script |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
