# TSU sign-off configuration

include = "signoff/tsu.limits.toml"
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
