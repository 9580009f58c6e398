# assembler top: four ring slices, the merge, registers and counters
kind = "block"
kit = "asap7"
cells = 4600

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["emit*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["token_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["so_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["setup_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_setup_triangles_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline at RTL freeze: partitions at 46% in a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 54000

# power recovery: workload power at TT at least 10% below release 1.1's 164.2 mW
[[goal]]
figure = "power_mw"
max = 147.5
