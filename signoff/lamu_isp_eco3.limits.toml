kind = "block"
kit = "asap7"
cells = 100000

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# port budgets
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeram_256x128 = 6.0 }

[[goal]]
figure = "bench_tile_cycles"
max = 600

# outline at RTL freeze: 2:1 rectangle at 52% starting utilization, die 232.74 x 116.37 um
[[goal]]
figure = "die_area_um2"
max = 27085
