`verilator_config

// Trace the netlist's own nets only. Tracing the bench's tasks stops Verilator 5.046 with an internal
// error in V3Localize, and the insides of the cell and macro models would only swell the dump.
tracing_off -scope "tsu_power_tb.*"
tracing_on -scope "tsu_power_tb.bench.dut.*"
tracing_off -file "*/tsu_cells.v"
tracing_off -file "tb/sim/*"
tracing_off -file "tb/macros/*"
