# Lamu-ISP

Lamu-ISP is the tiled raw-Bayer denoise and filter engine of a phone camera SoC. It reads 12-bit
Bayer frames from DRAM in 64 x 32 tiles over an AXI4 read port, replaces pixels that stand out from
their eight same-colour neighbours, applies a 5 x 5 kernel with six coefficients per Bayer phase in
four filter lanes, and writes the result back over an AXI4 write port. Software programs it over a
register port on its own clock. The block is one flat level, `lamu_isp`, on ASAP7 with the
yield-approved cell list, at 1.06 GHz (943 ps), with about 47,500 instances and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed design of run `release`, flip-flops coloured by unit: tile-buffer banks in two rows of three pairs with their
channels, the halo cache under the read-port pins, the write-back buffer on the east side and the
keep-out (red) at the north-east corner.

## Status

The design is **not signed off**. The RTL is frozen at commit `1b741b3` (see *Lamu-ISP
Specification*, section RTL freeze): a later RTL change needs a reason from a report, a review or a
failing test. The frozen RTL was taken from a clean clone through synthesis, placement, clock tree,
routing, the ECO round, fill and GDS (run `release`, flow commits up to `33c4b63`), and `make
signoff` built the views and ran the whole `signoff` run in both modes and the own checks on that
database. The second whole run, on commit `e738344` with the open items brought up to date, ends
**SIGNOFF OPEN**: every check passes except routing, which has one M4 spacing marker where the halo
cache sits on the top edge of pong bank 0, and which stands in `signoff/pending` with its cause. The
fix is a gap between the two macros in the floorplan, which needs a run from the floorplan and has
not been made. The lock check reads N/A in that clone, which has no locked copy beside it; in this
repository's own tree it compares. Timing and power figures rest on the SRAMs' typical-only views
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps | +12.2 ps, routed and extracted | `release`, whole `signoff` |
| hold at SS and FF | 0 ps | +3.5 ps at FF, +17.6 ps at SS | `release`, whole `signoff` |
| clock | port-register skew, clock-pin slew | port skew 23.7 ps, clock slew 37.3 ps | `release`, whole `signoff` |
| slew, capacitance and fanout | Liberty's | met in both modes | `release`, whole `signoff` |
| tile time | 600 cycles | 543 cycles | bench `workload` |
| latency, tile-buffer read to write-back write | 10 cycles | 10 cycles, asserted on every word | every bench run |
| SLVT share | 25% of instances | 6.1% routed | `release`, `check_slvt.tcl` |
| cells outside the approved list | none | none in the synthesized, post-tree and routed netlists | `release`, `check_cells.tcl` |
| size | about 50,000 instances | 47,489 synthesized, 50,865 placed cells when routed | `release` |
| die area (goal) | 27,085 um2 | die 232.74 x 116.37 um (27,084 um2), core 224.10 x 112.05 um, 51.8% at the floorplan | `release`, `check_floorplan.tcl` |
| keep-out | 28 x 22 um, no cells, no M1-M4 | met | `check_floorplan.tcl` on the routed database |
| pin edges | AXI north, register port west | met | `check_floorplan.tcl` |
| routing | M1-M7 for signals, no marker | one M4 spacing marker at the halo cache's lowest pin | `release`, whole `signoff` |
| static IR drop | 3% per rail | 2.08% (VSS), 1.96% (VDD), an estimate | `release`, whole `signoff` |
| power on the workload | | 109.7 mW, 87.0 mW of it in the SRAMs, an estimate | `release`, whole `signoff` |
| DRC, LVS, equivalence, RTL match, crossings, gate-level bench | pass | pass (DRC: 0 markers beyond a stock block's) | `release`, whole `signoff` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | `release`, whole `signoff` |
| coverage | 90% of lines and branches | 100% and 99.7% | `release`, whole `signoff` |
| scan | 16 chains, one domain each | 16 chains of 380 to 397 flip-flops shift through the routed netlist | `release`, `scan_shift.sh` |

The second whole run's figures are in `runs/signoff.csv`, and the run records in `runs/` give the
flow's own figures stage by stage (`runs/release.rst`).

### Known weaknesses

- Two mutants survive. Removing the DONE sender's wait for a pending write error cannot be seen,
  because the earlier error of such a pair has already set WRITE_ERROR. Inverting one bit of the
  read-error spacing counter changes the spacing but still keeps each toggle level for more than a
  `reg_clk` period. A START accepted while the core is seen in reset was also found to give the
  same port behaviour, apart from STARTs being taken about six cycles sooner after the reset.
- One branch of 328 is not covered: in the latency check of `rtl/lamu_isp.v`, a push and a pop of
  its bound queue in one cycle while it holds two entries.
- The bench's bounds of 8 and 14 `reg_clk` cycles for the end of a released capture wait and for a
  retried START after a reset are its own, not the specification's. The case of a reset pin that
  changes close to a clock edge, and a one-cycle `reg_rst_n` pulse, are not exercised.
- The IR-drop analysis places the bump array symmetrically on the die and takes each bump as a
  16 um pad; another phase of the SoC's array moves the worst point (*Lamu-ISP Integration Notes*,
  section IR-drop share).
- The ECO stage routes every net again from the guides, because detailed routing on the routed
  database routed every net again beside the old wires. Its blockage over a routing marker did not
  move the wire at the halo cache (`runs/release.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs
the design off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3, tclsh and KLayout's Python module (`$PYTHON_EXE`). The `.ci/run` script
checks for each of them.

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
| `make eco` | the ECO round on the routed database: repair on extracted parasitics and routing again |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order and cell list into `build/views` |
| `make signoff` | everything from a clean checkout to GDS, the views, the whole `signoff` run and the own checks |
| `make checks` | cell list, SLVT share and floorplan checks |
| `make scan-shift` | scan shift simulation through all 16 chains |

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
