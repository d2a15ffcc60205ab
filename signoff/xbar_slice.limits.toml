# xbar_slice sign-off limits, from the slice specification

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 1.0

# Clocks, functional mode
[[timing.clock]]
name           = "ck_core"
modes          = ["func"]
period_ns      = 0.9412
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name           = "ck_tsv"
modes          = ["func"]
period_ns      = 1.8824
uncertainty_ns = [0.008, 0.0564]

[[timing.clock]]
name           = "ck_mgt"
modes          = ["func"]
period_ns      = 3.7648
uncertainty_ns = [0.008, 0.1129]

# Clocks, shift mode
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.12]

# Ports
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "host*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "dg*"
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name      = "pass_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_write_gbps"
min    = 544

[[goal]]
figure = "bench_read_gbps"
min    = 544

[[goal]]
figure = "bench_group_gbps"
min    = 136

[[goal]]
figure = "bench_request_latency_cycles"
max    = 10

[[goal]]
figure = "bench_read_latency_cycles"
max    = 8

# Outline, fixed at RTL freeze: 46% starting utilization over a core of
# 326.322 x 164.160 um, with a 2.16 um margin to the die edge
[[goal]]
figure = "die_area_um2"
max    = 55710
