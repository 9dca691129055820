# TSU 850 MHz ECO sign-off configuration

include = ["signoff/tsu.limits.toml", "signoff/tsu_bumps.toml"]
design = "design.json"
patience = 4

# The base revision's routed database and the ECO's result. A round's database can be judged with
# -D eco_db=build/eco850/round1.odb.
[vars]
base_db = "build/flow/6_final.odb"
eco_db = "build/eco850/6_final.odb"
eco_gds = "build/eco850/6_final.gds"

[files]
synth = "build/flow/1_synth.v"
odb = "$eco_db"
gds = "$eco_gds"

# Netlist function, clock tree, pins and outline of the base revision
[frozen]
start = "$base_db"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]

# Ring buffers and overlap caches, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Modes, with clk_core at 850 MHz in func
[[mode]]
name = "func"
sdc = ["sdc/tsu_func.sdc"]
vars = { TSU_CORE_PERIOD_PS = "1176.5" }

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

# APB request and acknowledge handshake, with registers by their netlist names
[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg", "u_core_reset_sync.reset_out_reg"]
reason = "four-phase request and acknowledge levels, and the core's synchronized reset into pclk"

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_addr[*]_reg", "req_wdata[*]_reg", "req_strb[*]_reg", "ack_rdata[*]_reg"]
reason = "held stable from before the request rises until the acknowledge has fallen"

# Ports that the interface specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["done_data[15]", "done_data[14]", "done_data[13]", "done_data[12]", "done_data[11]", "done_data[10]", "done_data[9]", "done_data[8]"]
reason = "the upper byte of the done status is zero, since done_data is {8'h00, TAG} (TSU interface specification, section Done status)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]"]
reason = "registers are 32 bits wide at word addresses, and bits 1:0 of the byte address are ignored (TSU interface specification, sections Ports and Registers)"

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
# The bench's clock period comes from its first +period_ns, so the workload runs at the revision's 1.1765 ns
workload = "test=workload +period_ns=1.1765"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Scan ports in functional mode keep half the period of their chain's clock, like the address streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# The raised clock
[[goal]]
figure = "period_ns"
max = 1.1765

# Instances that the rounds added, removed, resized or moved, over the base revision's instance count. A cell
# that was both resized and moved counts twice, so the share is an upper bound.
[[goal]]
figure = "touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# Outline fixed at RTL freeze: 53% starting utilization at 1.2 to 1 (plan, RTL freeze)
[[goal]]
figure = "core_width_um"
min = 191.37
max = 191.38

[[goal]]
figure = "core_height_um"
min = 159.56
max = 159.58

# Hand-off views, committed from the ECO database and built again by make views VIEWS_TAG=eco850
[[rebuilt]]
committed = "views/eco850/tsu.lef"
built = "build/views/eco850/tsu.lef"

[[rebuilt]]
committed = "views/eco850/tsu_*.lib"
built = "build/views/eco850/tsu_*.lib"

[[rebuilt]]
committed = "views/eco850/tsu_*.sdc"
built = "build/views/eco850/tsu_*.sdc"

[[rebuilt]]
committed = "views/eco850/tsu_pin_order.csv"
built = "build/views/eco850/tsu_pin_order.csv"
