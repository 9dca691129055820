# ECO round: setup by threshold-voltage swaps and sizes on the paths that miss
#
# Each endpoint under the setup margin at the first corner is taken in turn, worst first. The cells of its
# worst path are ranked by their own delay on that path, and the slowest ones that have a faster flavour move
# one step (RVT to LVT, or LVT to SLVT while the SLVT share stays under ECO_SLVT_LIMIT_PCT). A flavour has the
# same routing footprint as its twin (same_footprint in eco.tcl), so a swapped cell keeps its place and its
# wires. Where no cell of the path has a faster flavour left, the slowest one is sized up one drive within
# its family, and that cell is placed and routed again. Registers, clock gates and the clock network are left
# alone, since the clock tree is frozen, and so is a cell whose hold slack is under ECO_SWAP_HOLD_FLOOR ps.
#
# The swaps are made by odb's swapMaster, which the timer follows. OpenROAD's own threshold-voltage move in
# repair_timing stopped with signal 11 in grt::GlobalRouter::addDirtyNet on one base database, so this round
# does not call repair_timing.

source [file join [file dirname [info script]] eco.tcl]
set figures [dict create]

read_round $::env(ECO_IN) $::env(ECO_SPEF)
report_figures before
step_done "read, extraction and timing"
prepare_edits

set first [lindex $corners 0]
set margin_ps $::env(ECO_SETUP_MARGIN)
set hold_floor_ps $::env(ECO_SWAP_HOLD_FLOOR)
set slvt_limit_pct $::env(ECO_SLVT_LIMIT_PCT)
set per_step $::env(ECO_SWAP_STEP)
set max_passes $::env(ECO_SWAP_PASSES)
set block [ord::get_db_block]

# The faster flavour of a master, or "" where there is none with the same footprint
proc faster_flavour {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $twin] ne "NULL" && [same_footprint $name $twin]} {
        return $twin
      }
      return ""
    }
  }
  return ""
}

# Logic cells and SLVT cells, counted as the SLVT share check counts them (cells with a signal pin, no macros)
proc slvt_count {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {$signal} {
      incr logic
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [list $logic $slvt]
}
lassign [slvt_count] logic_cells slvt_cells
puts [format "$::eco_tag: %s: SLVT share at the start %.2f%% (%d of %d), limit for the round %.2f%%" \
  $round [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_cells $logic_cells $slvt_limit_pct]

# Instances that must keep their master: registers, latches, clock gates and the clock network's cells
proc frozen_master {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return 1
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The worst path to one endpoint at the first corner: its slack in ps and its cells as a list of
# {instance output-pin delay-ps}, where each delay is the rise of the arrival across the cell on that path.
# A search frees the path ends of the one before it, so each is read out at once.
proc endpoint_path {endpoint} {
  global first
  set ends [sta::find_timing_paths -to $endpoint -path_delay max -scenes [sta::find_scene $first] -group_path_count 1]
  if {[llength $ends] == 0} {
    error "swap: no path to [get_full_name $endpoint]"
  }
  set path_end [lindex $ends 0]
  foreach each $ends {
    if {[$each slack] < [$path_end slack]} {
      set path_end $each
    }
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set cells {}
  set last ""
  foreach point [sta::path_end_property $path_end points] {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    if {$last ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [list [sta::sta_to_db_inst [$pin instance]] $pin [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  return [list $slack $cells]
}

# Endpoints under the margin at the first corner, worst first
proc failing_endpoints {} {
  global first margin_ps
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay max -scenes [sta::find_scene $first] -group_path_count 100000 \
      -sort_by_slack -slack_max $margin_ps] {
    lappend ends [$path_end pin]
  }
  return $ends
}

# A faster flavour that the flow may use: every dont-use pattern that names the twin also names the cell it
# replaces, so that a flavour swap never brings in a size or kind that the flow bars
proc usable {master_name twin} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $twin] && ![string match $pattern $master_name]} {
      return 0
    }
  }
  return [expr {[llength [get_lib_cells -quiet */$twin]] > 0}]
}

# Drive strengths of each cell family and flavour, to size a cell up where it has no faster flavour left
proc drive_of {text} {
  return [string map {p .} [string trimright $text f]]
}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> family drive flavour]} {
      dict lappend families $family/$flavour [list [drive_of $drive] [$master getName]]
    }
  }
}

# The next larger drive of a master's family and flavour, with the same pins, or ""
proc larger_size {name} {
  global families
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} $name -> family drive flavour]} {
    return ""
  }
  set pins [lsort [lmap term [[[ord::get_db] findMaster $name] getMTerms] { $term getName }]]
  foreach candidate [lsort -real -index 0 [dict get $families $family/$flavour]] {
    lassign $candidate size other
    if {$size <= [drive_of $drive] || ![usable $name $other]} {
      continue
    }
    if {[lsort [lmap term [[[ord::get_db] findMaster $other] getMTerms] { $term getName }]] eq $pins} {
      return $other
    }
  }
  return ""
}

# Size up the slowest cell of a path that has no faster flavour left. A larger cell loads its driver
# more, so a size that does not raise the endpoint's slack is put back and not tried again.
proc size_up {endpoint slack cells} {
  global hold_floor_ps tried sizes
  foreach cell [lsort -real -decreasing -index 2 $cells] {
    lassign $cell inst pin delay
    set name [$inst getName]
    if {[dict exists $tried $name] || [frozen_master $inst]} {
      continue
    }
    dict set tried $name 1
    set old [[$inst getMaster] getName]
    set new [larger_size $old]
    if {$new eq "" || [get_property $pin slack_min] < $hold_floor_ps} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    set after [lindex [endpoint_path $endpoint] 0]
    if {$after > $slack + 0.5} {
      incr sizes
      return 1
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
  }
  return 0
}
set tried [dict create]
set sizes 0

set swaps 0
set refused_hold {}
set stuck {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [failing_endpoints]
  if {[llength $ends] == 0} {
    break
  }
  set pass_swaps 0
  set progress [expr {$swaps + $sizes}]
  set stuck {}
  foreach endpoint $ends {
    lassign [endpoint_path $endpoint] slack cells
    while {$slack < $margin_ps} {
      set step 0
      foreach cell [lsort -real -decreasing -index 2 $cells] {
        lassign $cell inst pin delay
        if {[frozen_master $inst]} {
          continue
        }
        set twin [faster_flavour [[$inst getMaster] getName]]
        if {$twin eq "" || ![usable [[$inst getMaster] getName] $twin]} {
          continue
        }
        if {[string match *_SL $twin] && 100.0 * ($slvt_cells + 1) / $logic_cells > $slvt_limit_pct} {
          continue
        }
        if {[get_property $pin slack_min] < $hold_floor_ps} {
          dict set refused_hold [$inst getName] 1
          continue
        }
        if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
          error "swap: swapMaster refused $twin for [$inst getName]"
        }
        if {[string match *_SL $twin]} {
          incr slvt_cells
        }
        incr swaps
        incr pass_swaps
        incr step
        if {$step >= $per_step} {
          break
        }
      }
      if {$step == 0 && ![size_up $endpoint $slack $cells]} {
        dict set stuck [get_full_name $endpoint] $slack
        break
      }
      lassign [endpoint_path $endpoint] slack cells
    }
  }
  puts [format "$::eco_tag: %s: swap pass %d, %d endpoints under %.1f ps, %d swaps, %d sized up so far" $round $pass [llength $ends] $margin_ps $pass_swaps $sizes]
  if {$swaps + $sizes == $progress} {
    break
  }
}
puts [format "$::eco_tag: %s: %d threshold-voltage swaps, %d cells sized up, SLVT share %.2f%%, %d cells kept for hold, %d endpoints left" \
  $round $swaps $sizes [expr {100.0 * $slvt_cells / $logic_cells}] [dict size $refused_hold] [dict size $stuck]]
dict for {endpoint slack} $stuck {
  puts [format "$::eco_tag: %s: no cell left to swap or size on the path to %s (%.1f ps)" $round $endpoint $slack]
}
step_done "threshold-voltage swaps and sizes"

# Time the edits on the wires that stay, and finish the round
report_figures edited
legalize_edits
finish_round
