kind = "block"
kit = "ihp-sg13g2"
cells = 12000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe_clk"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe_clk"
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "sensor_clk"
modes = ["shift"]
period_ns = 480.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-1.5, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "sensor_*"
modes = ["func"]
output_ns = [-10.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "die_area_um2"
max = 7728400
