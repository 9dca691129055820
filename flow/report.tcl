# TSU timing and cell report

# Time the routed database at SS for setup and at SS and FF for hold, as sign-off judges it
set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "placement"}]
if {$stage eq "routed" && ![info exists ::env(FLOW_CORNER)] && ![info exists ::env(FLOW_CORNERS)]} {
  set ::env(FLOW_CORNERS) "SS FF"
}

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_REPORT_DB)
set tag $::env(FLOW_REPORT_TAG)
set period $::env(TSU_CORE_PERIOD_PS)

# Time the routed database on its extracted parasitics and the functional mode's SDC, and earlier
# stages on estimates with the flow's SDC, against the built tree once there is one
switch $stage {
  placement - cts - global_route {
    if {$stage ne "placement"} {
      set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics [expr {$stage eq "global_route" ? "-global_routing" : "-placement"}]
  }
  routed {
    set timing_spef_file $out/$tag.spef
    source [file join [file dirname [info script]] routed_timing.tcl]
  }
  default {
    error "report: unknown stage $stage"
  }
}

# Name the timer's scene of each corner
proc corner_scene {corner} {
  global corners
  return [expr {[llength $corners] > 1 ? $corner : "default"}]
}

# Write the worst setup paths at the first corner, and the worst endpoints at every corner
set report $out/$tag.rpt
set setup_scene [corner_scene $corner]
report_checks -path_delay max -scenes $setup_scene -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -scenes $setup_scene -format end -group_path_count 40 >> $report
foreach each $corners {
  report_checks -path_delay min -scenes [corner_scene $each] -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -scenes [corner_scene $each] -format end -group_path_count 10 >> $report
}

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

# Take setup at the first corner and hold at the worst, with each corner's own figures beside them
set worst [sta::worst_slack_scene [sta::find_scene $setup_scene] max]
set total [sta::total_negative_slack_scene_cmd [sta::find_scene $setup_scene] max]
set hold [sta::worst_slack_cmd min]
set summary [open $out/$tag.summary w]
puts $summary [format "period_ps %.1f" $period]
puts $summary [format "wns_ps %.1f" [expr {min(0, $worst * 1e12)}]]
puts $summary [format "worst_slack_ps %.1f" [expr {$worst * 1e12}]]
puts $summary [format "tns_ps %.1f" [expr {$total * 1e12}]]
puts $summary [format "hold_ps %.1f" [expr {$hold * 1e12}]]
set by_corner {}
foreach each $corners {
  set scene [sta::find_scene [corner_scene $each]]
  set corner_setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set corner_hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  puts $summary [format "setup_ps_%s %.1f" $each $corner_setup]
  puts $summary [format "hold_ps_%s %.1f" $each $corner_hold]
  lappend by_corner [format "%s setup %.1f ps, hold %.1f ps" $each $corner_setup $corner_hold]
}
puts $summary "endpoints $endpoints"
puts $summary "endpoints_violating $violating"
puts $summary "endpoints_under_43ps $close"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts "report: $tag by corner: [join $by_corner {; }]"
puts "report: $tag at $period ps: worst slack [format %.1f [expr {$worst * 1e12}]] ps, tns [format %.1f [expr {$total * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
puts "report: $cells cells, [format %.1f $area] um2, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, $close of $endpoints endpoints under 43 ps"
