# ECO round 2: hold at every corner

source [file join [file dirname [info script]] eco.tcl]
set figures [dict create]

# Time round 1's result
read_round $::env(ECO_IN) $::env(ECO_SPEF)
report_figures before
step_done "read, extraction and timing"
prepare_edits

# Repair hold with the nets of paths under the setup floor held (flow/setup_guard.tcl), since the round
# cannot time the wires of a buffer on them
set guarded [guard_setup_nets $::env(ECO_HOLD_SETUP_FLOOR) $::eco_tag]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
release_setup_nets $guarded
step_done "repair_timing -hold"

# Mend the hold misses that repair_timing leaves (RSZ-0064) with one delay buffer in front of the endpoint per
# pass, as long as its setup slack can pay for the buffer
set block [ord::get_db_block]
set mended 0
set refused {}
for {set pass 1} {$pass <= $::env(ECO_HOLD_ROUNDS)} {incr pass} {
  set ends {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max -0.001] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set ends [sta::get_full_name $pin] $pin
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  foreach {name pin} $ends {
    if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_FLOOR)} {
      dict set refused $name 1
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    set where [[$block findInst $inst] getLocation]
    incr mended
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] \
      -buffer_name ${::eco_tag}_${round}_hold_$mended -net_name ${::eco_tag}_${round}_hold_net_$mended \
      -location [list [ord::dbu_to_microns [lindex $where 0]] [ord::dbu_to_microns [lindex $where 1]]]
  }
  puts "$::eco_tag: $round: hold mend pass $pass, [dict size $ends] endpoints"
}
puts "$::eco_tag: $round: $mended hold buffers inserted by hand, [dict size $refused] endpoints left for want of setup slack"
step_done "hold mend"

# Time the edits on the wires that stay, and finish the round
report_figures edited
legalize_edits
finish_round
