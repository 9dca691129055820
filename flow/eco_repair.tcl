# TSU closure ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so the timer's note that
# they share no period is expected on every path search
suppress_message STA 1010
set started [clock seconds]
set lap $started

# Print the time of a step and of the stage so far
proc step_done {name} {
  global lap started
  set now [clock seconds]
  puts [format "eco: %s in %d s (%d s so far)" $name [expr {$now - $lap}] [expr {$now - $started}]]
  set lap $now
}

# Extract the routed wires as sign-off does: the kit's one set of rules, which serves every corner, and
# each cut layer's resistance in ohms
proc extract_routed {spef} {
  global platform
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
  global corners
  foreach each $corners {
    read_spef -corner $each $spef
  }
}

# Print setup and hold for each corner, and the slew, capacitance and fanout misses
proc report_figures {label} {
  global corners out
  foreach each $corners {
    set scene [sta::find_scene $each]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set setup_ends [llength [sta::find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -slack_max -0.001]]
    set hold_ends [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -slack_max -0.001]]
    puts [format "eco: %s %s: worst slack %.1f ps (%d endpoints), tns %.1f ps, hold %.1f ps (%d endpoints)" \
      $label $each $setup $setup_ends $total $hold $hold_ends]
  }
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
  puts "eco: $label: [regexp -all {VIOLATED} $checks] slew, capacitance and fanout misses"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $out/5_3_eco_$label.drv.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $out/5_3_eco_$label.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $out/5_3_eco_$label.rpt
}

# Record each instance's master and place, and each net's pins, to find what the repair changed
proc snapshot {} {
  set instances [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
  return [list $instances $nets]
}

# Read the routed database and time it on extracted parasitics. No estimate is made, because the resizer
# refuses to mix one with read parasitics (EST-0104). The nets that the repair adds or changes are therefore
# timed without their wires, or with part of them, until the routed result is extracted again.
read_db $out/5_route.odb
set block [ord::get_db_block]
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
# The routed wires are extracted beforehand, in a session of its own (eco/extract.tcl into
# 5_3_eco_before.spef), because extract_parasitics drops the router's patches from the database that it
# reads, and this session writes its database. Extracting here lost 171,437 of run 019's 176,042 patches in
# run 021 (Min_Area and V1 enclosure markers at sign-off).
set spef_before $::env(FLOW_ECO_SPEF)
read_corner_parasitics $spef_before
step_done "read and parasitics"

# Read the flow constraints against the built tree. The SDC's arrival queries keep each net's reduced
# model from before set_load, so read the parasitics again to bring the port loads in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_corner_parasitics $spef_before
report_parasitic_annotation
report_figures before
step_done "timing before"

# Route as the flow's global route does
set top $::env(FLOW_ROUTE_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
foreach entry $::env(FLOW_ROUTE_ADJUSTMENTS) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $::env(FLOW_DETAIL_PAD) -right $::env(FLOW_DETAIL_PAD)

# Take out the fillers and start the incremental route
remove_fillers
lassign [snapshot] instances_before nets_before
global_route -start_incremental
step_done "fillers removed, incremental route started"

# Repair slew, capacitance and fanout with a margin under the limits
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -cap_margin $::env(FLOW_ECO_CAP_MARGIN)
step_done "repair_design"

# Repair setup, then hold. Cloning gates and removing buffers are left out, so that the round only resizes,
# swaps threshold voltage and inserts buffers, as a timing ECO may.
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES) \
  -skip_gate_cloning -skip_buffer_removal
step_done "repair_timing -setup"
# Repair hold with the nets of paths under the setup floor held (flow/setup_guard.tcl), since the
# stage cannot time the wires of a buffer on them
source [file join [file dirname [info script]] setup_guard.tcl]
set guarded [guard_setup_nets $::env(FLOW_ECO_HOLD_SETUP_FLOOR) eco]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5
release_setup_nets $guarded
step_done "repair_timing -hold"

# Mend the hold misses that repair_timing leaves (RSZ-0064) with one delay buffer in front of the endpoint
# per round, as long as its setup slack can pay for the buffer
set hold_buffer $::env(FLOW_ECO_HOLD_BUFFER)
set mended 0
set refused {}
for {set round 1} {$round <= $::env(FLOW_ECO_HOLD_ROUNDS)} {incr round} {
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
    if {[get_property $pin slack_max] < $::env(FLOW_ECO_HOLD_SETUP_FLOOR)} {
      dict set refused $name 1
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    set where [[$block findInst $inst] getLocation]
    incr mended
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended \
      -location [list [ord::dbu_to_microns [lindex $where 0]] [ord::dbu_to_microns [lindex $where 1]]]
  }
  puts "eco: hold mend round $round, [dict size $ends] endpoints"
}
puts "eco: $mended hold buffers inserted by hand, [dict size $refused] endpoints left for want of setup slack"
report_parasitic_annotation
report_figures repaired
step_done "hold mend"

# Legalize only the new and resized cells, with every unchanged cell locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} {
    continue
  }
  if {[lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
step_done "detailed_placement with [llength $locked] cells locked"

# Count what changed
lassign [snapshot] instances_after nets_after
set added 0
set removed 0
set resized 0
set moved 0
set touched {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name]} {
    incr added
    dict set touched $name 1
    continue
  }
  set old [dict get $instances_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
    dict set touched $name 1
  }
  if {[lrange $old 1 2] ne [lrange $state 1 2]} {
    incr moved
    dict set touched $name 1
  }
}
dict for {name state} $instances_before {
  if {![dict exists $instances_after $name]} {
    incr removed
    dict set touched $name 1
  }
}
set counted [dict size $instances_before]
puts [format "eco: %d added, %d removed, %d resized, %d moved, %d instances touched (%.2f%% of %d)" \
  $added $removed $resized $moved [dict size $touched] [expr {100.0 * [dict size $touched] / $counted}] $counted]
set listing [open $out/5_3_eco_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# Unroute every net whose pins changed or moved, so that the router connects it afresh
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
set unrouted 0
dict for {name pins} $nets_after {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach term [$net getITerms] {
      if {[dict exists $touched [[$term getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr unrouted [unroute $net]
  }
}
puts "eco: $unrouted nets unrouted"
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
step_done "incremental global route"

# List the nets under the setup floor after the edits, which the windowed route takes to the clock nets'
# layers (flow/setup_guard.tcl)
write_setup_nets $::env(FLOW_ECO_HOLD_SETUP_FLOOR) $out/5_3_eco_critical.txt eco
set ::env(ECO_ROUTE_CRITICAL) [file normalize $out/5_3_eco_critical.txt]

# Route the changed nets alone in scratch sessions, with every other net held as special wiring, and copy
# their wires back. A plain detailed_route here reworks the whole die as a fresh route does. Held nets over
# the touched cells are routed again too. The step fails on any route or antenna violation, open net or
# change to a held net's shapes.
source [file join [file dirname [info script]] eco_route.tcl]
proc route_detail {} {
  global out
  eco_route {} $out/5_3_eco_touched.txt
  return 0
}
set violations [route_detail]
puts "eco: detailed route left $violations violations"
step_done "detailed route"

# Check antennas. The kit has no diode cell, so a violation is mended with jumpers and routed again.
check_antennas -report_file $out/5_3_eco_antennas.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set violations [route_detail]
  check_antennas -report_file $out/5_3_eco_antennas.rpt
  set antennas [ant::antenna_violation_count]
}
puts "eco: $antennas antenna violations"
step_done "antenna check"

# Fill and connect the supplies
filler_placement $::env(FLOW_FILL_CELLS)
check_placement
global_connect
write_db $out/5_3_eco.tmp.odb
step_done "fill and write"

# Time the result on a fresh extraction
extract_routed $out/5_3_eco_after.spef
report_parasitic_annotation
report_figures after
step_done "timing after"

# Fail on a route that is not clean, and keep the database only then
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations route violations and $antennas antenna violations left"
}
file rename -force $out/5_3_eco.tmp.odb $out/5_3_eco.odb
puts "eco: wrote 5_3_eco.odb"
