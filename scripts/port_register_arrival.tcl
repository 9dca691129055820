# Clock arrival of the registers that input ports feed

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]
read_db $::env(FLOW_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the registers behind each input port of the core clock's domain
set arrivals {}
set ports 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp {^(clk_core|pclk|apb_|scan_|test_mode|rst)} $name]} {
    continue
  }
  incr ports
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin] == 0} {
      continue
    }
    dict set arrivals [get_full_name $clock_pin] [clock_rise_arrival [get_full_name $clock_pin]]
  }
}
if {[dict size $arrivals] == 0} {
  error "port_register_arrival: no registers found behind the input ports"
}

# Compare them with the mean of every core register
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [[$pin instance] cell]
  if {![string match DFF* [get_name $cell]] && ![string match SDF* [get_name $cell]]} {
    continue
  }
  # Leave out the APB registers, clocked near 190 ps by pclk
  if {[catch {clock_rise_arrival [get_full_name $pin]} late] || $late < 600.0} {
    continue
  }
  set sum [expr {$sum + $late}]
  incr count
}
set mean [expr {$sum / $count}]
set later 0
set worst 0.0
set total 0.0
dict for {pin late} $arrivals {
  set total [expr {$total + $late}]
  if {$late > $mean} {
    incr later
    set worst [expr {max($worst, $late - $mean)}]
  }
}
puts [format "port_register_arrival: %d ports feed %d registers, mean arrival %.1f ps against %.1f ps over %d core registers" \
  $ports [dict size $arrivals] [expr {$total / [dict size $arrivals]}] $mean $count]
puts [format "port_register_arrival: %d of them later than the core mean, by up to %.1f ps" $later $worst]
