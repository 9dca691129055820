# TSU clock tree report by group

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(FLOW_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(FLOW_REPORT_STAGE) eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tag $::env(FLOW_REPORT_TAG)

# Trace a clock sink up to its port, noting whether a clock gate stands on the way
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set driver $each
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input ""
      foreach each [$inst getITerms] {
        if {[$each isInputSignal]} {
          set input $each
        }
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "clock_report: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not trace to a clock port"
}

# Collect the late arrival of the rising edge at every register and macro clock pin, after a full timing update
sta::worst_slack_cmd max
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set terms {clk wclk rclk}
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set terms {CLK}
  } else {
    continue
  }
  foreach term $terms {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [clock_source $iterm] port gated
    set group [expr {[$master isBlock] ? "macro" : ($gated ? "gated" : "ungated")}]
    set arrival [clock_rise_arrival [$inst getName]/$term]
    dict lappend arrivals [list $port $group] $arrival
  }
}

# Write the insertion delay and skew of each group
set report [open $out/${tag}_clock_$corner.rpt w]
puts $report [format "%-9s %-8s %6s %8s %8s %8s %8s" clock group sinks min_ps mean_ps max_ps skew_ps]
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  set row [format "%-9s %-8s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
  puts $report $row
  puts "clock_report: $corner $row"
}
close $report
