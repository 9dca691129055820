# TSU 850 MHz ECO round steps

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow setup_guard.tcl]

# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so the timer's note that
# they share no period is expected on every path search
suppress_message STA 1010
set round $::env(ECO_ROUND)
# Prefix of the log lines: eco850 for the 850 MHz revision, eco for the base revision's closure rounds
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco850"}]
set started [clock seconds]
set lap $started

# Print the time of a step and of the round so far
proc step_done {name} {
  global lap started round
  set now [clock seconds]
  puts [format "$::eco_tag: %s: %s in %d s (%d s so far)" $round $name [expr {$now - $lap}] [expr {$now - $started}]]
  set lap $now
}

# Read the round's start and time it at 850 MHz on the wires that eco/extract.tcl extracted from it. The
# SDC's arrival queries keep each net's reduced model from before set_load, so the parasitics are read again
# after it.
proc read_round {db spef} {
  global corners
  read_db $db
  set_dont_use $::env(FLOW_DONT_USE)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach each $corners {
    read_spef -corner $each $spef
  }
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
  foreach each $corners {
    read_spef -corner $each $spef
  }
  report_parasitic_annotation
}

# Print setup and hold for each corner with the slew, capacitance and fanout misses, and keep the first
# corner's setup and the worst hold for the round's table
proc report_figures {label} {
  global corners out round figures
  set first [sta::find_scene [lindex $corners 0]]
  dict set figures ${label}_worst_slack_ps [format %.1f [expr {[sta::worst_slack_scene $first max] * 1e12}]]
  dict set figures ${label}_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack_scene $first max] * 1e12)}]]
  dict set figures ${label}_tns_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $first max] * 1e12}]]
  dict set figures ${label}_hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach each $corners {
    set scene [sta::find_scene $each]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set setup_ends [llength [sta::find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -slack_max -0.001]]
    set hold_ends [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -slack_max -0.001]]
    puts [format "$::eco_tag: %s: %s %s: worst slack %.1f ps (%d endpoints), tns %.1f ps, hold %.1f ps (%d endpoints)" \
      $round $label $each $setup $setup_ends $total $hold $hold_ends]
  }
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
  dict set figures ${label}_electrical [regexp -all {VIOLATED} $checks]
  puts "$::eco_tag: $round: $label: [regexp -all {VIOLATED} $checks] slew, capacitance and fanout misses"
  report_checks -path_delay max -group_path_count 5 -format end > $out/${round}_$label.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $out/${round}_$label.rpt
}

# Record each instance's master and place, and each net's pins, to find what the round changed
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

# Take out the fillers and set up legalization and the router's layers as the flow does
proc prepare_edits {} {
  global instances_before nets_before
  set top $::env(FLOW_ROUTE_TOP)
  set_routing_layers -signal M2-$top -clock M4-$top
  set_placement_padding -global -left $::env(FLOW_DETAIL_PAD) -right $::env(FLOW_DETAIL_PAD)
  remove_fillers
  lassign [snapshot] instances_before nets_before
}

# A master's outline, pin shapes and obstructions on every layer that the router sees. The threshold-voltage
# flavours of one cell differ only in their implant layers, so a swap between them leaves every wire valid.
proc routing_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$term getName] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "IMPLANT"} {
      lappend boxes [list [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shapes [lsort $boxes]
  return $shapes
}

# A shape's layer, or the via's name for a via shape
proc box_layer {box} {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    return [$layer getName]
  }
  return "via [[$box getTechVia] getName]"
}

# True where an instance that was resized from the old master keeps its routing footprint
proc same_footprint {old_name new_name} {
  global footprints
  foreach name [list $old_name $new_name] {
    if {![dict exists $footprints $name]} {
      dict set footprints $name [routing_footprint [[ord::get_db] findMaster $name]]
    }
  }
  return [expr {[dict get $footprints $old_name] eq [dict get $footprints $new_name]}]
}
set footprints [dict create]

# Legalize the new and resized cells with every unchanged cell locked in place, then fill again. A cell
# swapped to a master of the same footprint is locked too, so that its wires stay where they are.
proc legalize_edits {} {
  global instances_before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} {
      continue
    }
    set old_master [lindex [dict get $instances_before $name] 0]
    if {$old_master eq [[$inst getMaster] getName] || [same_footprint $old_master [[$inst getMaster] getName]]} {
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
}

# Count what the round changed, list the touched instances, and unroute every net whose pins changed or
# whose cells were added, moved or resized to another footprint, so that the routing step connects it afresh.
# A threshold-voltage swap in place counts as resized but keeps its wires.
proc finish_round {} {
  global instances_before nets_before figures out round
  set block [ord::get_db_block]
  lassign [snapshot] instances_after nets_after
  set added 0
  set removed 0
  set resized 0
  set swapped 0
  set moved 0
  set touched {}
  set rewired {}
  dict for {name state} $instances_after {
    if {![dict exists $instances_before $name]} {
      if {![string match FILLER* [lindex $state 0]]} {
        incr added
        dict set touched $name 1
        dict set rewired $name 1
      }
      continue
    }
    set old [dict get $instances_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      incr resized
      dict set touched $name 1
      if {[same_footprint [lindex $old 0] [lindex $state 0]]} {
        incr swapped
      } else {
        dict set rewired $name 1
      }
    }
    if {[lrange $old 1 2] ne [lrange $state 1 2]} {
      incr moved
      dict set touched $name 1
      dict set rewired $name 1
    }
  }
  dict for {name state} $instances_before {
    if {![dict exists $instances_after $name]} {
      incr removed
      dict set touched $name 1
    }
  }

  # Count the start's logic cells as sign-off's placed_cells does, without macros, taps and fill
  set counted 0
  set logic [dict create]
  dict for {name state} $instances_before {
    set master_name [lindex $state 0]
    if {![dict exists $logic $master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      set types [lmap term [$master getMTerms] { $term getSigType }]
      set signal [expr {![$master isBlock] && [llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]] > 0}]
      dict set logic $master_name [expr {$signal && ![string match FILLER* $master_name]}]
    }
    incr counted [dict get $logic $master_name]
  }
  set share [expr {100.0 * [dict size $touched] / $counted}]
  puts [format "$::eco_tag: %s: %d added, %d removed, %d resized (%d of them swapped in place), %d moved, %d instances touched (%.2f%% of %d)" \
    $round $added $removed $resized $swapped $moved [dict size $touched] $share $counted]
  foreach {key value} [list added $added removed $removed resized $resized swapped $swapped moved $moved touched [dict size $touched] start_instances $counted] {
    dict set figures $key $value
  }
  set listing [open $out/${round}_touched.txt w]
  puts $listing [join [lsort [dict keys $touched]] \n]
  close $listing
  set listing [open $out/${round}_rewired.txt w]
  puts $listing [join [lsort [dict keys $rewired]] \n]
  close $listing

  # Unroute the changed nets and list them for the routing step
  set unrouted {}
  dict for {name pins} $nets_after {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
      foreach term [$net getITerms] {
        if {[dict exists $rewired [[$term getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend unrouted $name
    }
  }
  # List as well every other signal net that the edits left without a wire without changing its pins; run
  # 034's hold round left one such net open and out of its route's list
  set unlisted 0
  set listed [dict create]
  foreach name $unrouted {
    dict set listed $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![dict exists $listed [$net getName]]} {
      lappend unrouted [$net getName]
      incr unlisted
    }
  }
  puts "$::eco_tag: $round: $unlisted nets without a wire and with their pins unchanged added to the list"
  dict set figures nets_unrouted [llength $unrouted]
  set listing [open $::env(ECO_NETS) w]
  puts $listing [join [lsort $unrouted] \n]
  close $listing
  puts "$::eco_tag: $round: [llength $unrouted] nets unrouted and listed in $::env(ECO_NETS)"

  # List the nets under the setup floor after the edits, which the windowed route takes to the clock nets'
  # layers (flow/setup_guard.tcl)
  write_setup_nets $::env(ECO_HOLD_SETUP_FLOOR) $out/${round}_critical.txt "$::eco_tag: $round"

  # Fill the rows again and connect the supplies of the new cells
  filler_placement $::env(FLOW_FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(ECO_OUT).tmp
  file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)

  # Write the round's figures, one per line
  set listing [open $out/${round}_edit.figures w]
  dict for {key value} $figures {
    puts $listing "$key $value"
  }
  close $listing
  step_done "wrote [file tail $::env(ECO_OUT)]"
}
