# TSU global route and repair on the routed estimate

source [file join [file dirname [info script]] common.tcl]
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep free sites beside each cell in legalization, so that the router reaches the pins of neighbouring
# cells on M2 without end-of-line and short markers
set_placement_padding -global -left $::env(FLOW_DETAIL_PAD) -right $::env(FLOW_DETAIL_PAD)

# Route signals from M2 to M7 and clocks from M4, M1 is for pin access only
set top $::env(FLOW_ROUTE_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
foreach entry $::env(FLOW_ROUTE_ADJUSTMENTS) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# Repair slew and capacitance, then setup and hold, on the routed estimate
estimate_parasitics -global_routing
puts "route_global: before repair, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
# Hold was repaired after the tree. Repairing it again on the routed estimate is left to a setting, since
# on 6,068 endpoints it ran for an hour without ending its first pass.
if {$::env(FLOW_ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 20
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_timing.rpt
check_placement

global_connect
estimate_parasitics -global_routing
puts "route_global: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_guides $out/5_1_route.guide
write_db $out/5_1_groute.odb
