# TSU timing and cell report

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_REPORT_DB)

# Time against the built tree once there is one, on parasitics of the stage
set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "placement"}]
if {$stage ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
switch $stage {
  placement - cts {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  routed {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    error "report: unknown stage $stage"
  }
}
set tag $::env(FLOW_REPORT_TAG)
set period $::env(TSU_CORE_PERIOD_PS)

# Write the worst paths and endpoints
set report $out/$tag.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report

# Count the endpoints under the 850 MHz margin, by adding the period step to the setup uncertainty for a moment
set violating [sta::endpoint_violation_count max]
set_clock_uncertainty -setup [expr {35 + 1219.5 - 1176.5}] [get_clocks clk_core]
set close [sta::endpoint_violation_count max]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set endpoints [llength [sta::endpoints]]

# Count cells and the SLVT share
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [open $out/$tag.summary w]
puts $summary [format "period_ps %.1f" $period]
puts $summary [format "wns_ps %.1f" [expr {min(0, $worst * 1e12)}]]
puts $summary [format "worst_slack_ps %.1f" [expr {$worst * 1e12}]]
puts $summary [format "tns_ps %.1f" [expr {$total * 1e12}]]
puts $summary [format "hold_ps %.1f" [expr {$hold * 1e12}]]
puts $summary "endpoints $endpoints"
puts $summary "endpoints_violating $violating"
puts $summary "endpoints_under_43ps $close"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts "report: $tag at $period ps: worst slack [format %.1f [expr {$worst * 1e12}]] ps, tns [format %.1f [expr {$total * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
puts "report: $cells cells, [format %.1f $area] um2, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, $close of $endpoints endpoints under 43 ps"
