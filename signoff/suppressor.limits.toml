kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
macro_mw.frontend = 14.4

[[goal]]
figure = "bench_cycles_per_sample"
max = 6.0
