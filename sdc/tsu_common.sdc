# TSU constraints for every mode

# Units are ps and fF. The caller sets tsu_mode to func, shift, capture or flow.
if {![info exists tsu_mode]} {
  error "tsu_common.sdc: set tsu_mode before sourcing it"
}

# Periods
if {![info exists core_period]} {
  if {[info exists ::env(TSU_CORE_PERIOD_PS)]} {
    set core_period $::env(TSU_CORE_PERIOD_PS)
  } else {
    set core_period 1219.5
  }
}
set apb_period 5000.0
if {$tsu_mode in {shift capture}} {
  set core_period 10000.0
  set apb_period 10000.0
}
set crossing_bound 1150.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test mode pins
switch $tsu_mode {
  func {
    # Functional mode holds scan shift off and the reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift mode selects the scan inputs and bypasses the reset synchronizers
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture mode clocks the functional paths with the reset synchronizers bypassed
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {}
  default {
    error "tsu_common.sdc: unknown mode $tsu_mode"
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival pclk]

proc tsu_port_budget {reference period share inputs outputs} {
  set budget [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# Array lanes, west edge
tsu_port_budget $core_reference $core_period 0.40 \
  [get_ports {arr_wr_valid[*] arr_wr_addr[*] arr_wr_data[*] arr_rd_valid[*] arr_rd_addr[*]}] \
  [get_ports {arr_wr_ready[*] arr_rd_ready[*] arr_rd_rvalid[*] arr_rd_rdata[*]}]

# Tile command and done status
tsu_port_budget $core_reference $core_period 0.45 \
  [get_ports {cmd_valid cmd_data[*] done_ready}] \
  [get_ports {cmd_ready done_valid done_data[*]}]

# Address streams to the feature-map memory controller
tsu_port_budget $core_reference $core_period 0.50 \
  [get_ports {as_ready[*]}] \
  [get_ports {as_valid[*] as_addr[*]}]

# APB, against pclk
tsu_port_budget $apb_reference $apb_period 0.50 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains 0 to 15 in clk_core, chain 16 in pclk
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains $chain
}
tsu_port_budget $core_reference $core_period 0.50 \
  [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]] \
  [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
tsu_port_budget $apb_reference $apb_period 0.50 [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# The flow leaves scan enable and test mode free so that shift paths get hold repair too. Both change only between test patterns,
# so their paths get an 8 ns bound, inside the 10 ns test period, and no hold check.
if {$tsu_mode eq "flow"} {
  set_input_delay {*}$core_reference 0 [get_ports {scan_en test_mode}]
  set_max_delay 8000 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Clock crossings pass through two-flop synchronizers or a held request and acknowledge.
# They are bounded to just under one clk_core period at 850 MHz instead of timed against either clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold between the asynchronous clocks has no meaning, since their phase is free.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through the reset synchronizers, so they get the crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# In test mode the bypassed resets reach the ready and valid outputs through the reset gate alone.
# The tester holds a reset for many cycles before it strobes those outputs, so these paths are not timed.
if {$tsu_mode ne "func"} {
  set_false_path -from [get_ports {core_rst_n presetn}] -to [all_outputs]
}
