include = ["signoff/lamu_isp_eco3.limits.toml", "signoff/lamu_isp.power.toml", "signoff/lamu_isp_eco3.faults.toml"]
design = "eco/eco3/design.json"
patience = 4

# the ECO 3 database against the synthesis of the RTL patched for releases 1.1 and 1.3
[files]
synth = "build/flow/results/asap7/lamu_isp/eco3/1_2_yosys.v"
odb = "build/flow/results/asap7/lamu_isp/eco3/6_final.odb"
gds = "build/flow/results/asap7/lamu_isp/eco3/6_final.gds"

# a metal-only change on the release 1.2 routed database: every cell and fill cell where it was,
# and no shape changed on M5 to M9 or V4 to V8
[frozen]
start = "build/flow/results/asap7/lamu_isp/eco2/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_06_flop"]
reason = "CLEAR_ON_START is the spare flip-flop of cluster 6, a new sink on the reg_clk leaf of IRQ_ENABLE, clocked by a branch on M1 to M4 from IRQ_ENABLE's clock pin"

# The edit list of the ECO: 17 spares, 40 nets with new or cut pins (17 of them new), and no other
# net re-routed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["flow/constraints/lamu_isp_func.sdc", "flow/constraints/lamu_isp_crossing_order.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lamu_isp_shift.sdc", "flow/constraints/lamu_isp_crossing_order.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after placement"

# scan ports in functional mode, half the period of their chain's clock
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# fixed AXI fields
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
         "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arid", "m_axi_awid",
         "m_axi_arlock", "m_axi_awlock", "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot",
         "m_axi_arqos", "m_axi_awqos", "m_axi_awlen"]
reason = "every burst starts on 64 bytes, uses 16-byte INCR beats with ID 0 and fixed attributes, and every write burst has four beats"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_bid", "reg_addr[0]", "reg_addr[1]"]
reason = "all requests use ID 0, so responses return in order and their ID is not read; register accesses are 32-bit words"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge_toggle", "u_config_sync.busy_level", "u_config_sync.done_toggle",
        "u_config_sync.read_error_toggle", "u_config_sync.start_toggle", "u_config_sync.write_error_toggle",
        "u_register_file.interrupt_level"]
reason = "events cross as toggles and BUSY and the interrupt as levels, each through a two-stage lamu_synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "the core reset pin is asynchronous and meets only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "the register reset pin is asynchronous and meets only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reg_reset_sync.stage2", "core_reset_n"]
reason = "each domain's synchronized reset crosses into the other domain as a level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.width", "u_register_file.height", "u_register_file.threshold", "u_register_file.bypass",
        "u_register_file.src_addr_high", "u_register_file.src_addr_low", "u_register_file.src_stride",
        "u_register_file.dst_addr_high", "u_register_file.dst_addr_low", "u_register_file.dst_stride",
        "u_register_file.coefficient[*].high_word", "u_register_file.coefficient[*].low_word"]
reason = "configuration is held still by the register port from an accepted START until the capture acknowledge, and is captured by a clock gate that the synchronized start event opens"

# coverage
[[coverage.exclude]]
module = "lamu_isp"
text = ["bound_queue[0] <= bound_queue_count == 2'd2 ? bound_queue[1] : row_index;"]
reason = "The latency check's row queue holds two rows only in the cycle after the window generator takes a row at word 16 of the row before. In that cycle the window generator is at word 0 of the new row, so row_ready is low and no row is pushed while the old one is popped. The exclusion takes the whole line, whose one-row arm the bench reaches."
