kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["hq_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*", "ts_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_release_permille"
min = 990

[[goal]]
figure = "bench_accept_permille"
min = 990

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_partition_match_permille"
min = 990

[[goal]]
figure = "die_area_um2"
max = 99702
