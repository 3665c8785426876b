kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["capture_clk"]
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["pool_*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_sustained_pct"
min = 87.5

[[goal]]
figure = "bench_max_latency_cycles"
max = 28

[[goal]]
figure = "die_area_um2"
max = 217787
