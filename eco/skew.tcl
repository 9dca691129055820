# ECO round: clock arrival of the registers on port paths
#
# Sign-off holds every register on a port path to 5% of the period of the mean clock arrival, at every
# corner: 58.8 ps at 850 MHz, the limit that the frozen tree must meet for the 850 MHz revision. Run 022's
# latest port registers (u_cmd, done_data, u_xbar_rd.head_valid[0]) sit at the south edge at the end of
# long tree branches, up to 66 ps after the mean at SS, and the wires from the tree nets set most of that
# (run 024). This round swaps the clock buffers within ECO_SKEW_DEPTH stages of each register that lies more
# than ECO_SKEW_TARGET_PS after the mean to their SLVT flavour. A flavour has the same routing footprint as
# its twin, so every cell keeps its place and every wire stays. The setup and hold rounds that follow absorb
# the shift in those registers' clock arrival.

source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]
set figures [dict create]

read_round $::env(ECO_IN) $::env(ECO_SPEF)
report_figures before
step_done "read, extraction and timing"
prepare_edits

set target $::env(ECO_SKEW_TARGET_PS)
set depth $::env(ECO_SKEW_DEPTH)
set max_passes $::env(ECO_SKEW_PASSES)
set block [ord::get_db_block]
set clock [get_clocks $::env(ECO_SKEW_CLOCK)]

# Clock pins of the clock's registers (flip-flops and latches, no clock gates), by name
set registers [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  dict set registers [get_full_name $pin] 1
}

# Registers that ports reach or that reach ports in the functional mode: the ends of the paths from the
# inputs, and the starts of the paths to the outputs, with the test pins held as that mode holds them
set case_pins [get_ports [split $::env(ECO_SKEW_CASE_PORTS) ,]]
set_case_analysis 0 $case_pins
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs $port
}
set ports [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![$pin is_top_level_port]} {
    set clock_pin [get_full_name [$pin instance]]/CLK
    if {[dict exists $registers $clock_pin]} {
      dict set ports $clock_pin 1
    }
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000] {
  set pin [get_property [lindex [get_property $path points] 0] pin]
  if {![$pin is_top_level_port]} {
    set clock_pin [get_full_name [$pin instance]]/CLK
    if {[dict exists $registers $clock_pin]} {
      dict set ports $clock_pin 1
    }
  }
}
unset_case_analysis $case_pins
puts "$::eco_tag: $round: [dict size $ports] of [dict size $registers] registers of [get_full_name $clock] on port paths"
if {[dict size $ports] == 0} {
  error "skew: no register on a port path"
}

# The mean clock arrival over every register of the clock, and each port register's offset from it, in ps
# at the slowest corner, the one that the round reads
proc port_offsets {} {
  global registers ports
  # Bring the timer up to date with the swaps, since the arrival query does not
  sta::worst_slack_cmd max
  set sum 0.0
  set arrivals [dict create]
  dict for {pin unused} $registers {
    set arrival [clock_rise_arrival $pin]
    set sum [expr {$sum + $arrival}]
    dict set arrivals $pin $arrival
  }
  set mean [expr {$sum / [dict size $registers]}]
  set offsets {}
  set port_sum 0.0
  dict for {pin unused} $ports {
    lappend offsets [list $pin [expr {[dict get $arrivals $pin] - $mean}]]
    set port_sum [expr {$port_sum + [dict get $arrivals $pin]}]
  }
  puts [format "$::eco_tag: $::round: mean clock arrival of the port registers %.1f ps" [expr {$port_sum / [dict size $ports]}]]
  return [list $mean [lsort -real -decreasing -index 1 $offsets]]
}

proc say_offsets {label mean offsets} {
  global round target
  lassign [lindex $offsets 0] late_pin late
  lassign [lindex $offsets end] early_pin early
  set beyond 0
  foreach entry $offsets {
    if {abs([lindex $entry 1]) > $target} {
      incr beyond
    }
  }
  puts [format "$::eco_tag: %s: %s: mean clock arrival %.1f ps, latest port register %s %+.1f ps, earliest %s %+.1f ps, %d beyond %.1f ps" \
    $round $label $mean $late_pin $late $early_pin $early $beyond $target]
  return $beyond
}

# Each pass swaps the buffers ahead of every register still beyond the target, nearest the register first
set swapped [dict create]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  lassign [port_offsets] mean offsets
  if {[say_offsets "pass $pass" $mean $offsets] == 0} {
    break
  }
  set fresh 0
  foreach entry $offsets {
    lassign $entry pin offset
    if {$offset <= $target} {
      break
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    for {set level 0} {$level < $depth} {incr level} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast] && [same_footprint $master $fast]} {
        $driver swapMaster [[ord::get_db] findMaster $fast]
        dict set swapped [$driver getName] $master
        incr fresh
        puts "$::eco_tag: $round: [$driver getName] $master to $fast, $level stages ahead of $pin"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$fresh == 0} {
    puts "$::eco_tag: $round: pass $pass found no buffer left to swap"
    break
  }
}
lassign [port_offsets] mean offsets
set beyond [say_offsets "after [dict size $swapped] swaps" $mean $offsets]
dict set figures port_registers_beyond $beyond
dict set figures latest_port_offset_ps [format %.1f [lindex $offsets 0 1]]
step_done "clock buffer swaps"

# The swaps keep every footprint, so nothing is placed or routed again
report_figures edited
finish_round
