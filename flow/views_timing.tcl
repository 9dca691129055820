# Leave the ports' driving cell and load out of the constraints. write_timing_model counts the clock port's
# driver into every arc, which gives the top a better hold figure than flat timing, and it adds the 10 fF
# port load to each input's capacitance, where the top's own wires stand.
set skipped {set_driving_cell 0 set_load 0}
proc views_skip {command args} {
  dict incr ::skipped $command
}
foreach command {set_driving_cell set_load} {
  foreach name [list ::$command ::sta::$command] {
    rename $name {}
    interp alias {} $name {} views_skip $command
  }
}

# Read one corner's cells, the database and its parasitics, and source the mode's SDC against the built tree
source [file join [file dirname [info script]] common.tcl]
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set title $::env(VIEWS_TITLE)
set writes $::env(VIEWS_WRITE)
set ::env(FLOW_SPEF_DIR) $views/spef
source [file join [file dirname [info script]] routed_timing.tcl]
dict for {command count} $skipped {
  if {$count == 0} {
    error "views_timing: the SDC has no $command, so none was left out"
  }
  puts "views_timing: $count $command calls left out"
}

# Report the worst paths that the views stand for
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# List the worst hold endpoints. The clocks are asynchronous and share no period, which the report would
# warn about although the crossing paths are bounded by set_max_delay.
suppress_message STA 1010
report_checks -path_delay min -format end -group_path_count 5
unsuppress_message STA 1010

# Report the registers' mean clock arrival, which the port budgets count from
foreach clock {clk_core pclk} {
  puts [format "views_timing: %s mean clock arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}

# Prepend the title line to a written view
proc add_title {file line} {
  set handle [open $file]
  set body [read $handle]
  close $handle
  set handle [open $file w]
  puts $handle $line
  puts -nonewline $handle $body
  close $handle
}

# Write the timing model of this corner
if {"model" in $writes} {
  set model $views/tsu_$corner.lib
  write_timing_model -library_name tsu_$corner -cell_name tsu $model
  add_title $model "/* TSU timing model at $corner in $timing_mode mode, $title */"
  puts "views_timing: timing model written to $model"
}

# Write the mode's constraints as the timer holds them
if {"sdc" in $writes} {
  set constraints $views/tsu_$timing_mode.sdc
  write_sdc -no_timestamp $constraints
  add_title $constraints "# TSU $timing_mode mode constraints for chip integration, $title\nset_units -time ps -capacitance fF"
  puts "views_timing: constraints written to $constraints"
}
