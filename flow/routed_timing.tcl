# TSU timing setup on the routed database

# Mode and parasitics
set timing_mode [expr {[info exists ::env(FLOW_TIMING_MODE)] ? $::env(FLOW_TIMING_MODE) : "func"}]
set timing_sdc [file normalize [file join [file dirname [info script]] .. sdc tsu_$timing_mode.sdc]]
set timing_spef {}

# Take the given parasitics when a folder of CORNER.spef files is named, such as sign-off's, else extract
if {[info exists ::env(FLOW_SPEF_DIR)] && $::env(FLOW_SPEF_DIR) ne ""} {
  foreach each $corners {
    set file [file join $::env(FLOW_SPEF_DIR) $each.spef]
    if {![file exists $file]} {
      error "routed_timing: no parasitics for $each in $::env(FLOW_SPEF_DIR)"
    }
    dict set timing_spef $each $file
  }
  puts "routed_timing: parasitics from $::env(FLOW_SPEF_DIR)"
} else {
  # Extract the routed wires with the kit's one set of rules, which serves every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Write the parasitics and read them back, because extract_parasitics leaves the timer without them
  if {![info exists timing_spef_file]} {
    set timing_spef_file $out/routed.spef
  }
  set file $timing_spef_file
  write_spef $file
  foreach each $corners {
    dict set timing_spef $each $file
  }
  puts "routed_timing: parasitics extracted into $file"
}

# Annotate each corner's parasitics
proc read_routed_parasitics {files} {
  dict for {corner file} $files {
    if {[dict size $files] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
read_routed_parasitics $timing_spef

# Source the mode's SDC against the built tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $timing_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the SDC's arrival query keeps each net's reduced model from before
# its set_load, and only a fresh annotation brings the port loads in
read_routed_parasitics $timing_spef
puts "routed_timing: $timing_mode mode at [join $corners {, }], [file tail $timing_sdc]"
