# TSU clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is far below the platform's default for clocks
set_wire_rc -clock -layer M5

# Take the macro clock pins off the net, so that the tree builder does not give the macros a tree of their own
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the clock net"

# Build the tree, with the unit clock gates as sinks of the trunk and a tree below each gate
clock_tree_synthesis \
  -root_buf $::env(FLOW_CTS_ROOT_BUF) \
  -buf_list $::env(FLOW_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(FLOW_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(FLOW_CTS_CLUSTER_DIAMETER) \
  -apply_ndr root_only \
  -repair_clock_nets

# Find the nets of the ungated clk_core tree, from the port down through the tree's buffers and inverters
proc ungated_tree_nets {block port} {
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hang each macro clock pin on the nearest leaf net of the ungated register tree, whose arrival the flops share
set leaves {}
foreach net [ungated_tree_nets $block clk_core] {
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isCore] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && $driver ne ""} {
    lappend leaves [list $net {*}[$driver getAvgXY]]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf net of the ungated tree found"
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net placed lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts: macro clock pins hung on [llength $leaves] leaf nets of the ungated tree"
repair_clock_nets

# Legalize the tree's buffers
detailed_placement
check_placement

# Time against the built tree, with the port budgets counted from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "cts: before repair, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Repair setup at the slow corner, then hold at both corners with a margin for the extracted parasitics
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
puts "cts: worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_db $out/4_cts.odb
