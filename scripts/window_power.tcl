# Power of one activity window

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Find out whether the signal nets are routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Take parasitics from a SPEF, the routed wires or the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Write the parasitics and read them back, because extract_parasitics leaves the timer without them
  write_spef $out/window_power.spef
  read_spef $out/window_power.spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Propagate the clocks once a tree drives them. Before the tree a clock port drives registers directly,
# and the slew of that one large net would overstate every clock pin's internal power.
set tree 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[ord::get_db_block] findNet [get_full_name $source]] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        set tree 0
      }
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "window_power: $corner corner, parasitics $parasitics, clocks [expr {$tree ? {propagated through the tree} : {ideal before the tree}}]"

# Annotate the window's activity and report
puts "window_power: reading $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
report_power -format json -digits 6 > $::env(POWER_JSON)
puts "window_power: wrote $::env(POWER_JSON)"

# Sum the power of each group of cells, so that the idle figure can be traced to its cause. The clock tree
# ahead of the gates is every buffer reached from a clock port without passing a clock gate.
set block [ord::get_db_block]
set ahead [dict create]
set ungated_nets [dict create]
set queue {}
foreach port {clk_core pclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set ungated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $ahead [$inst getName]]} {
      continue
    }
    dict set ahead [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set scene [sta::cmd_scene]
set totals [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  set output_net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output_net [$term getNet]
    }
  }
  if {[dict exists $ahead $name]} {
    set group [expr {[string match clkbuf_macro_* $name] ? "clock tree to the macros" : "clock tree ahead of the gates"}]
  } elseif {[string match ICG* $master]} {
    set group "clock gates"
  } elseif {[[$inst getMaster] isSequential]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [dict exists $ungated_nets [[$clock getNet] getName]]} {
      set group "ungated registers"
    } else {
      set group "gated registers"
    }
  } elseif {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
    set group "clock tree below the gates"
  } elseif {[string match hold* $name]} {
    set group "hold buffers"
  } else {
    set group "logic"
  }
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
  if {![dict exists $totals $group]} {
    dict set totals $group {0 0.0 0.0}
  }
  lassign [dict get $totals $group] count dynamic leak
  dict set totals $group [list [incr count] [expr {$dynamic + $internal + $switching}] [expr {$leak + $leakage}]]
}
set handle [open $::env(POWER_GROUPS) w]
dict for {group entry} $totals {
  lassign $entry count dynamic leak
  puts $handle [format "%s\t%d\t%.9g\t%.9g" $group $count $dynamic $leak]
}
close $handle
puts "window_power: wrote the power of each group to $::env(POWER_GROUPS)"
