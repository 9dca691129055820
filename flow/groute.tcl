# TSU global route of the placement

source [file join [file dirname [info script]] common.tcl]
read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route signals from M2 up, M1 is for pin access only
set top $::env(FLOW_ROUTE_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
set_global_routing_layer_adjustment M2-$top 0.25
global_route -congestion_report_file $out/3_groute_congestion.rpt -allow_congestion -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
puts "groute: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
write_guides $out/3_groute.guide

# Picture the M6 congestion over the ring buffer rows
if {[gui::enabled]} {
  foreach control {Nets/Power Nets/Ground Layers/*} {
    gui::set_display_controls $control visible false
  }
  gui::set_heatmap Routing Layer M6
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $out/3_groute_m6.png
  puts "groute: picture $out/3_groute_m6.png"
}
