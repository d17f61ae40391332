# Lamu-ISP

Lamu-ISP is the tiled raw-Bayer denoise and filter engine of a phone camera SoC. It reads 12-bit
Bayer frames from DRAM in 64 x 32 tiles over an AXI4 read port, replaces pixels that stand out from
their eight same-colour neighbours, applies a 5 x 5 kernel with six coefficients per Bayer phase in
four filter lanes, and writes the result back over an AXI4 write port. Software programs it over a
register port on its own clock. The block is one flat level, `lamu_isp`, on ASAP7 with the
yield-approved cell list, at 1.06 GHz (943 ps), with about 47,500 instances and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed design of release 1.0 (run `release_1.0`), flip-flops coloured by unit: tile-buffer banks in two rows of three pairs with their
channels, the halo cache under the read-port pins, the write-back buffer on the east side and the
keep-out (red) at the north-east corner.

## Status

Release 1.0 is commit `a937171` (tag `v1.0`), and the design is **signed off**. `make signoff
SIGNOFF_FLAGS=--release FLOW_CORES=11 SIGNOFF_CORES=11` on a clean clone of that commit, with
`build/` empty, took the frozen RTL (commit `1b741b3`, see *Lamu-ISP Specification*, section RTL
freeze) through synthesis, floorplan, placement, clock tree, routing, the ECO stage, fill and GDS,
built the hand-off views and read each back, and ran the whole `signoff` run with the release bars
in both modes at both corners and the own checks, in one piece in 141 minutes (run `release_1.0`,
`runs/release_1_0.rst`). It ended **SIGNOFF PASS** with 29 checks passed and frozen, antenna,
rebuilt, levels and faults not applicable, every own check passed, and `signoff/pending` is empty.
The release commit changed no input of the flow after run `closure` (commit `2540878`), and both
runs gave the same layout and figures. The figures below come from run `release_1.0`. Timing, power
and IR figures rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps | +6.5 ps, routed and extracted (shift mode +552 ps) | `release_1.0`, whole `signoff` |
| hold at SS and FF | 0 ps | +4.8 ps at FF, +18.1 ps at SS | `release_1.0`, whole `signoff` |
| clock | port-register skew 47.2 ps, clock-pin slew 60 ps | port skew 32.0 ps, clock slew 49.1 ps | `release_1.0`, whole `signoff` |
| slew, capacitance and fanout | Liberty's | met in both modes | `release_1.0`, whole `signoff` |
| tile time | 600 cycles | 543 cycles | `release_1.0`, whole `signoff` (bench `workload`) |
| latency, tile-buffer read to write-back write | 10 cycles | 10 cycles, asserted on every word | every bench run |
| SLVT share | 25% of instances | 6.3% routed | `release_1.0`, `check_slvt.tcl` |
| cells outside the approved list | none | none in the synthesized, post-tree and routed netlists | `release_1.0`, `check_cells.tcl` |
| size | about 50,000 instances | 47,475 synthesized, 49,617 logic cells routed | `release_1.0`, whole `signoff` |
| die area (goal) | 27,085 um2 | die 232.74 x 116.37 um (27,084 um2), core 224.10 x 112.05 um, routed cells and macros on 52.7% of the core, which is 53.7% of the core outside the keep-out | `release_1.0`, whole `signoff` |
| keep-out | 28 x 22 um, no cells, no M1-M4 | met, and open on M1-M4 in the LEF | `release_1.0`, `check_floorplan.tcl` and `views-check` |
| pin edges | AXI north, register port west | met, and in order in the LEF | `release_1.0`, `check_floorplan.tcl` and `views-check` |
| macro spacing | 0.072 um from every signal pin to another macro | closest pin 2.208 um away | `release_1.0`, `check_floorplan.tcl` |
| routing | M2-M7 for signals, no marker | no marker from the router or from `signoff` | `release_1.0`, whole `signoff` |
| static IR drop | 3% per rail | 2.08% (VSS), 1.96% (VDD), an estimate that counts the macro power about twice | `release_1.0`, whole `signoff` |
| power on the workload | | 109.6 mW, 87.0 mW of it in the SRAMs, an estimate | `release_1.0`, whole `signoff` |
| DRC, LVS, equivalence, RTL match, crossings, gate-level bench | pass | pass (DRC: 0 markers beyond a stock block's) | `release_1.0`, whole `signoff` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | `release_1.0`, whole `signoff` |
| coverage | 90% of lines and branches | 100% and 100%, with one line excluded and its reason given | `release_1.0`, whole `signoff` |
| scan | 16 chains, one domain each | 16 chains of 380 to 397 flip-flops shift through the routed netlist | `release_1.0`, `scan_shift.sh` |
| hand-off views | read back as the SoC reads them | LEF, GDS, cell list, the six SDC files and the three Liberty models pass; models within 8 ps of the block after their known limits | `release_1.0`, `views-check` |

`runs/signoff.csv` comes from a whole run with `--record` on the closure build, and every figure of
run `release_1.0` equals it. The integration figures, the port arcs and the orientation rules are in
*Lamu-ISP Integration Notes*, and
`runs/views.rst` gives the read-back of the views.

### Known weaknesses

- The Liberty models are optimistic: their input setup and hold arcs carry no on-chip variation
  derate, and each output's single clock-to-output arc is the slowest, so output hold at the
  receiver is optimistic. The read-back measures up to 39 ps at SS, and the integration notes ask
  the SoC for 40 ps of margin at SS (`runs/views.rst`). The reset pins' arcs suit only a bound that
  counts clock latency. The models' `scan_en` arcs and their power were not compared with the
  block.
- The IR-drop and power figures count the SRAM power about twice: the sign-off limits' assumed 3
  and 6 mW per macro are added to the 3.0 mW that each macro's Liberty view gives (*Lamu-ISP
  Specification*, section Power grid and IR drop). The drop therefore errs high.
- The IR-drop analysis places the bump array symmetrically on the die and takes each bump as a
  16 um pad. Another phase of the SoC's array moves the worst point.
- Mirrored instances are not supported, because a mirrored pin would fall off the M5 and M7 tracks.
- Two mutants survive. Removing the DONE sender's wait for a pending write error cannot be seen,
  because the earlier error of such a pair has already set WRITE_ERROR. Inverting one bit of the
  read-error spacing counter changes the spacing but still keeps each toggle level for more than a
  `reg_clk` period.
- The coverage exclusion of the write-back latency check's two-entry pop takes its whole line, so
  the arm that the bench reaches is no longer counted either.
- After a `clk` reset the bench sends its first START at the restart limit of *Lamu-ISP
  Interface*, section Reset timing, so a design that accepted a START earlier than the interface
  allows would not be caught. The short `reg_rst_n` pulse is not exercised between a START and its
  capture.
- The ECO stage routes only the changed nets first, and in runs `closure` and `release_1.0` that
  stopped on a pin without an access point (DRT-1231) on a register that the round had not touched. The flow
  then runs the stage again with every net routed, and the cause was not found
  (`runs/eco_incremental.rst`).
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
Icarus Verilog, Python 3, tclsh and KLayout's Python module (`$PYTHON_EXE`, for the layout
read-back). The `.ci/run` script checks for each tool that `make ci` calls.

## Running

The test command is

    make ci

It checks the reference model and that the committed cases are its output, runs `signoff` on the
locked limits, the testbench, mutants and coverage, runs the four-state simulation, and, beside them,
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
| `make signoff` | everything from a clean checkout to GDS, the views and their read-back, the whole `signoff` run and the own checks, failing unless `signoff` ends SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | a whole `signoff` run on the built design that renews `runs/signoff.csv` |
| `make checks` | cell list, SLVT share and floorplan checks |
| `make scan-shift` | scan shift simulation through all 16 chains |

## Hand-off views

`make views` builds every view from the routed database into `build/views`, after the flow if
needed, and `make views-check` reads each back as the SoC reads it. Nothing built is committed.

| File | View |
|---|---|
| `lamu_isp.gds` | routed layout (the SRAM cells are empty, as the kit installs no layout for them) |
| `lamu_isp.lef` | abstract: outline, pins, obstructions, keep-out open on M1-M4 |
| `lamu_isp_SS.lib`, `_TT.lib`, `_FF.lib` | timing models at 0.63 V 100 C, 0.7 V 25 C and 0.77 V 0 C |
| `lamu_isp.v` | routed netlist with scan, without tap, fill and decap cells |
| `lamu_isp_SS.spef`, `_TT.spef`, `_FF.spef` | extracted parasitics |
| `lamu_isp_func_<corner>.sdc`, `lamu_isp_shift_<corner>.sdc` | constraints of each mode, resolved at each corner |
| `pin_order.cfg` | pin order of each edge |
| `cell_list.tcl`, `cells/` | the cell-list script and the approved, do-not-use, removed and physical lists it built |

*Lamu-ISP Integration Notes* give the rules for placing the two instances and the margins that the
timing models need.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `flow/` | ORFS configuration, Tcl hooks, constraints by mode, pin order, cell-list script |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
