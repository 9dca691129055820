# TSU clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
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

# Find the registers below a clock gate, through buffers, inverters and further gates
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match SDF* $name]} {
        lappend sinks [$inst getName]/CLK
      } elseif {[string match ICG* $name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Give the mean arrival of the rising clock edge at a list of pins
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay the groups that the tree leaves early, by buffers in front of their top clock gates. The tree builder
# balances each gate's branch on its own estimate, so the units behind two levels of gating come out up to
# 170 ps ahead of the ungated registers, which shows as hold misses between units.
set ungated_pins {}
set top_gates {}
foreach net [ungated_tree_nets $block clk_core] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      lappend ungated_pins [$inst getName]/CLK
    } elseif {[string match ICG* $name]} {
      lappend top_gates $inst
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set target [mean_arrival $ungated_pins]
puts [format "cts: %d top clock gates, ungated registers' mean arrival %.1f ps" [llength $top_gates] $target]
set step $::env(FLOW_CTS_BALANCE_STEP)
set inserted 0
for {set round 0} {$round < 2} {incr round} {
  set plan {}
  foreach gate $top_gates {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set deficit [expr {$target - [mean_arrival $sinks]}]
    set count [expr {int($deficit / $step)}]
    if {$count > 0} {
      lappend plan [list $gate $count $deficit]
    }
  }
  foreach entry $plan {
    lassign $entry gate count deficit
    lassign [[$gate findITerm CLK] getAvgXY] placed x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(FLOW_CTS_BALANCE_BUF) -load_pins [list [$gate getName]/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbal_${inserted} -net_name clkbal_net_${inserted}
      incr inserted
    }
    puts [format "cts: balance round %d, %s %.1f ps early, %d buffers" $round [$gate getName] $deficit $count]
  }
  estimate_parasitics -placement
}
puts "cts: $inserted balance buffers inserted"

# Find when the tree's rising edge reaches every register and every net of the ungated tree
sta::worst_slack_cmd max
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend register_arrivals [clock_rise_arrival [$inst getName]/CLK]
  }
}
set register_arrivals [lsort -real $register_arrivals]
set early [lindex $register_arrivals [expr {[llength $register_arrivals] / 10}]]
set target [expr {$early - $::env(FLOW_CTS_MACRO_LEAD)}]
puts [format "cts: register arrival %.1f to %.1f ps, tenth percentile %.1f ps, macro clock target %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $early $target]

# Drive each macro's clock pins from a buffer of its own beside them, fed from the nearest net of the ungated
# tree that is reached near the target. The macros then clock ahead of most registers, so that their 50 ps of
# hold is met by the registers' own clock-to-output, while the macros' read data still reaches the registers in time.
set taps {}
foreach net [ungated_tree_nets $block clk_core] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$arrival <= $target && $arrival >= $target - $::env(FLOW_CTS_MACRO_WINDOW)} {
        lappend taps [list $net {*}[$iterm getAvgXY]]
      }
    }
  }
}
if {![llength $taps]} {
  error "cts: no net of the ungated tree is reached within the macro clock window"
}
set macro_buffer [[ord::get_db] findMaster $::env(FLOW_CTS_MACRO_BUF)]
set clock_pins_of {}
foreach iterm $macro_pins {
  dict lappend clock_pins_of [$iterm getInst] $iterm
}
set index 0
dict for {inst iterms} $clock_pins_of {
  lassign [[lindex $iterms 0] getAvgXY] placed x y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net placed leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr index
}
puts "cts: $index macro clock buffers fed from [llength $taps] nets of the ungated tree"
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree's buffers, and keep the tree before repair for review
detailed_placement
check_placement
write_db $out/4_1_tree.odb

# Time against the built tree, with the port budgets counted from the registers' mean arrival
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
