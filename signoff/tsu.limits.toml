# TSU sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 51,000 instances
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Crossings and asynchronous inputs, just under one clk_core period at 850 MHz
[timing]
max_delay_ns = 1.15

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift and capture in both domains
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# MAC array lanes
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Tile command and done status
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Address streams to the feature-map memory controller
[[timing.port]]
name = "as_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload throughput and tile start latency
[[goal]]
figure = "bench_stream_issue_permille"
min = 1000

# Slot count plus eight cycles, at SLOTS = 6
[[goal]]
figure = "bench_cmd_to_addr_cycles"
max = 14

[[goal]]
figure = "bench_ring_grant_permille"
min = 1000

# Recorded, with its bound in the specification
[[goal]]
figure = "bench_tile_gap_cycles"

# Outline fixed at RTL freeze: 53% starting utilization at 1.2 to 1, die 195.696 x 163.890 um
[[goal]]
figure = "die_area_um2"
min = 32072
max = 32073
