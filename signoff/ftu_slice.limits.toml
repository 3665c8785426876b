kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

[[goal]]
figure = "die_area_um2"
max = 36199
