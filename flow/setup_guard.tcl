# TSU closure: the nets of paths with little setup slack, kept free of hold buffers and routed high
#
# The closure stage and rounds time the nets that their repairs add or change without wires until they
# have routed them, because the resizer refuses to mix an estimate with read parasitics (EST-0104). A hold
# buffer on a net that a long path shares therefore looks almost free to repair_timing -hold, its
# -setup_margin included, and costs that path the buffer's wires once routed. In run 031 the closure stage
# put two hold buffers on the input net of arr_wr_addr[34], which every load of that port shares, and the
# read crossbar's write row flags behind it went from +39.2 ps to -76.4 ps at SS.
#
# guard_setup_nets marks every signal net whose driver has less than the given setup slack, on the timing
# read in, as dont_touch, so that repair_timing -hold can only buffer the branches behind them; the misses
# that it leaves get the hand mend's buffer in front of their own endpoint, where the endpoint's own setup
# slack pays for it. release_setup_nets takes the marks off again. Nets that were dont_touch before are left
# as they were.
#
# The windowed route (flow/eco_route.py) routes its nets globally again in a session without timing, where
# the global router's timing-driven layer assignment cannot act, and in run 032 it put the port nets of
# those flags, 125 to 160 um long, on M2 and M3 instead of M5 to M7: the wire from port_buffer_132 to the
# flags' first buffer went from 51.3 ps to 97.2 ps at SS. write_setup_nets lists the same nets after the
# edits, and the windowed route gives the listed nets that it routes the clock nets' layers, M4 and up.

# Signal nets whose driver, a cell output or an input port, has less setup slack than the floor
proc setup_critical_nets {floor_ps} {
  set block [ord::get_db_block]
  set critical {}
  set unknown 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getName]
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [$bterm getName]
          break
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL" || $pin eq ""} {
      incr unknown
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $floor_ps} {
      lappend critical $net
    }
  }
  if {$unknown > 0} {
    error "setup_guard: $unknown net drivers not found in the timer"
  }
  return $critical
}

proc guard_setup_nets {floor_ps label} {
  set guarded {}
  foreach net [setup_critical_nets $floor_ps] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  puts [format "%s: %d nets held for hold repair, their drivers under %.1f ps of setup slack" $label [llength $guarded] $floor_ps]
  return $guarded
}

proc release_setup_nets {guarded} {
  foreach net $guarded {
    $net setDoNotTouch 0
  }
}

# List the nets under the floor for the windowed route
proc write_setup_nets {floor_ps path label} {
  set names [lsort [lmap net [setup_critical_nets $floor_ps] { $net getName }]]
  set listing [open $path w]
  puts $listing [join $names \n]
  close $listing
  puts [format "%s: %d nets under %.1f ps of setup slack listed in %s" $label [llength $names] $floor_ps $path]
}
