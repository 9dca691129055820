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
