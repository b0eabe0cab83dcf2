kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_vector_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
max = 9000000
