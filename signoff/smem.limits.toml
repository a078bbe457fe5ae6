# Haskovo-SMEM top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 22000                  # twice the planned 11,000 of the top's own logic

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["cpu0_*", "cpu1_*", "dma_*", "net_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput, latency and self-test time, from the testbench's FIGURE lines
[[goal]]
figure = "bench_accesses_per_cycle"
min = 4.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_march_cycles"
max = 24576
