# ECO round: clock slew at the register pins
#
# A few tree nets reach registers far from their buffer, and their wires alone take the edge at the far
# registers past the limit (run 021: 67 pins over 60 ps at TT behind 8 BUFx12 nets whose buffers drive
# 11 to 22 ps edges). Each group of such registers within ECO_CLOCK_SPAN_UM of each other gets a buffer of
# its own at its centre, on the same tree net. The registers keep their place, and the setup and hold rounds
# that follow absorb the shift in their clock arrival.

source [file join [file dirname [info script]] eco.tcl]
set figures [dict create]

read_round $::env(ECO_IN) $::env(ECO_SPEF)
report_figures before
step_done "read, extraction and timing"
prepare_edits

set target $::env(ECO_CLOCK_SLEW_PS)
set span [expr {int($::env(ECO_CLOCK_SPAN_UM) * 1000)}]
set buffer $::env(ECO_CLOCK_BUFFER)
set block [ord::get_db_block]

# Worst edge at a pin in the sign-off corner, read from the timer's own slew report
proc pin_slew {pin} {
  set corner $::env(ECO_CLOCK_CORNER)
  tee -quiet -variable text [list report_slews -scenes $corner -digits 2 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "clock: cannot read the slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins over the target, by the net that drives them. The worst slew over every corner is
# read first, since it bounds the corner's own.
set late [dict create]
set checked 0
set worst 0.0
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
  if {[get_property $pin slew_max] < $target} {
    continue
  }
  incr checked
  set slew [pin_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew >= $target} {
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count [llength [concat {*}[dict values $late]]]
puts [format "$::eco_tag: %s: %d register clock pins over %.1f ps at %s on %d nets (worst %.1f ps, %d pins read)" \
  $round $count $target $::env(ECO_CLOCK_CORNER) [dict size $late] $worst $checked]

# Group each net's late registers, farthest from its buffer first, and give each group a buffer at its centre.
# A group takes every register of the net within the span of its seed, late or not: registers left on the
# far branch keep its wire, and after the route their edges can come out later than before (run 035:
# four registers at 53 to 55 ps on clknet_3_4__leaf__078784_, left beside the two that the round moved,
# read 73 to 78 ps at sign-off).
set added 0
dict for {net_name pins} $late {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  lassign [pin_location $driver] driver_x driver_y
  set late_names [dict create]
  foreach pin $pins {
    dict set late_names [get_full_name $pin] 1
  }
  set left {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![dict exists $register_clocks [get_full_name $pin]]} {
      continue
    }
    lassign [pin_location $pin] x y
    lappend left [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [dict exists $late_names [get_full_name $pin]]]
  }
  while {[lsearch -exact -index 4 $left 1] >= 0} {
    set left [lsort -integer -decreasing -index 3 $left]
    lassign [lindex $left [lsearch -exact -index 4 $left 1]] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $left {
      lassign $entry pin x y
      if {abs($x - $seed_x) <= $span && abs($y - $seed_y) <= $span} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    set late_count 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
      incr late_count [lindex $entry 4]
    }
    set center [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    incr added
    set loads [lmap entry $group { lindex $entry 0 }]
    insert_buffer -buffer_cell $buffer -load_pins $loads -location $center \
      -buffer_name ${::eco_tag}_${round}_clkbuf_$added -net_name ${::eco_tag}_${round}_clknet_$added

    # Mark the new net as a clock net, found from a moved register since insert_buffer may add a suffix
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    $new_net setSigType CLOCK
    puts [format "$::eco_tag: %s: %s at (%.1f, %.1f) um drives %d registers of %s, %d of them late" $round [$new_net getName] \
      {*}$center [llength $group] $net_name $late_count]
  }
}
puts "$::eco_tag: $round: $added clock buffers added"
step_done "clock buffers"

# Time the edits on the wires that stay, and finish the round
report_figures edited
legalize_edits
finish_round
