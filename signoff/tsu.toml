# TSU sign-off configuration

include = ["signoff/tsu.limits.toml", "signoff/tsu_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Ring buffers and overlap caches, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tsu_capture.sdc"]

# Reset pins released through synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

# In test_mode the reset synchronizers are bypassed so that the reset pins are controllable
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers; the tester holds the resets static around each capture"

# APB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "rst_n"]
reason = "four-phase request and acknowledge levels, and the core's synchronized reset into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb", "u_regs.rdata_hold"]
reason = "held stable from before the request rises until the acknowledge has fallen"

# Scan ports and the clock gates' test enables are joined after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the inferred clock gates' test enables are added in the floorplan and placement stages"

# Test modes keep each interface's share of the 10 ns test period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Power of the sustained workload between its first command and its last done status
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Scan ports in functional mode keep half the period of their chain's clock, like the address streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Outline fixed at RTL freeze: 53% starting utilization at 1.2 to 1 (plan, RTL freeze)
[[goal]]
figure = "core_width_um"
min = 191.37
max = 191.38

[[goal]]
figure = "core_height_um"
min = 159.56
max = 159.58
