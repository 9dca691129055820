# Gate-level netlist for simulation

read_db $::env(POWER_DB)

# Leave out taps, endcaps, fill and decaps, which have no signal pin
set physical {}
foreach name [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "gate_netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "gate_netlist: wrote $::env(POWER_NETLIST)"

# List the pins of every net, so that the dump's net activity can be given to the pins
set handle [open $::env(POWER_PINS) w]
set pins 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net] {
    puts $handle "$name\t[get_full_name $pin]"
    incr pins
  }
}
close $handle
puts "gate_netlist: wrote $pins pins to $::env(POWER_PINS)"
