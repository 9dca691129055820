# TSU placement repair and legalization

source [file join [file dirname [info script]] common.tcl]
read_db $out/3_2_scan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep free sites beside each cell in legalization, so that the router reaches the pins of neighbouring
# cells on M2 without end-of-line and short markers
set_placement_padding -global -left $::env(FLOW_DETAIL_PAD) -right $::env(FLOW_DETAIL_PAD)

# Split the tie cells, then repair slew, capacitance and fanout
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Give every port but the clocks a buffer of its own beside its pin, unless the port already meets exactly one
# buffer or inverter. buffer_ports skips the test inputs under case analysis, and chains stitched after global
# placement left scan_out on a flop's output, so the buffers are added here by hand.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(FLOW_PORT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core pclk} || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  # The port keeps a net of its own name, which the written netlist needs, and the old net is renamed
  set name [$net getName]
  $net rename port_net_$port_buffers
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_buffers]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "place: $port_buffers port buffers added"
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Repair setup at the slow corner with the derates in. With no margin the repair stopped 75 ps short, since it gives up on paths that it cannot bring to zero in one pass, so it aims beyond zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
detailed_placement
check_placement

# Join the new cells to the supplies and check the rails
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
puts "place: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
write_db $out/3_place.odb
