# Run 034's probe of the clock tree stage: flow/cts.tcl of commit 1dc65da up to the tree (FLOW_CTS_TREE_ONLY),
# read from PROBE_PLACE, with these knobs, and a closing line with the power of the ungated clk_core tree
# (every cell from the port to the first gate, register or macro) at SS on placement estimates:
#   PROBE_NO_RESIZE=1   keep the builder's delay buffers at its own size
#   PROBE_DBD=X         cts::set_delay_buffer_derate X before the builder (had no effect)
#   PROBE_NO_INS=1      clock_tree_synthesis -no_insertion_delay
#   PROBE_TRIM=1        take stages out of the shrunk delay chains, the first form of the step that the flow's
#                       clock tree stage now has
# Run it with runs/034-cts-probe.sh. It is a record of the probe and no part of the build.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clock_arrival.tcl]
read_db $::env(PROBE_PLACE)
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Keep free sites beside each cell in legalization, so that the router reaches the pins of neighbouring
# cells on M2 without end-of-line and short markers
set_placement_padding -global -left $::env(FLOW_DETAIL_PAD) -right $::env(FLOW_DETAIL_PAD)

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
if {[info exists ::env(PROBE_DBD)]} { cts::set_delay_buffer_derate $::env(PROBE_DBD) }
set extra {}
if {[info exists ::env(PROBE_NO_INS)]} { lappend extra -no_insertion_delay }
clock_tree_synthesis {*}$extra \
  -root_buf $::env(FLOW_CTS_ROOT_BUF) \
  -buf_list $::env(FLOW_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(FLOW_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(FLOW_CTS_CLUSTER_DIAMETER) \
  -apply_ndr root_only \
  -repair_clock_nets

# Shrink the builder's delay buffers, which it takes from the largest buffer of the list. Each drives one
# buffer's input, and the trunk ahead of the gates toggles in idle: in run 013, 70 of them in BUFx12 drew
# 450 uW of the 2,106 uW idle figure. The balance step below makes up the delay that this changes.

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc net_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc is_delay_buffer {inst} {
  return [expr {$inst ne "" && [string match delaybuf_* [$inst getName]]}]
}

# Give the chains of delay buffers, each a list of instances from its head, with the pin that the chain drives
proc delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} { continue }
    set in_net [[$inst findITerm A] getNet]
    set driver [net_driver_inst $in_net]
    if {[is_delay_buffer $driver] && [llength [net_load_iterms $in_net]] == 1} { continue }
    set members [list $inst]
    set cur $inst
    while 1 {
      set loads [net_load_iterms [[$cur findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} { break }
      set cur [[lindex $loads 0] getInst]
      lappend members $cur
    }
    set end [lindex [net_load_iterms [[$cur findITerm Y] getNet]] 0]
    lappend chains [list $members "[[$end getInst] getName]/[[$end getMTerm] getName]"]
  }
  return $chains
}

proc remove_delay_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [net_load_iterms $out_net]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
set chains [delay_chains $block]
set planned {}
foreach chain $chains {
  lassign $chain members end
  dict set planned $end [clock_rise_arrival $end]
}
puts "cts: [llength $chains] delay chains"
set delay_master [[ord::get_db] findMaster $::env(FLOW_CTS_DELAY_BUF)]
set resized 0
foreach inst [$block getInsts] {
  if {![info exists ::env(PROBE_NO_RESIZE)] && [string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] ne [$delay_master getName]} {
    $inst swapMaster $delay_master
    incr resized
  }
}
puts "cts: $resized delay buffers of the tree builder set to [$delay_master getName]"
if {[info exists ::env(PROBE_TRIM)]} {
  # Chain parents: the nearest chain above each chain's head
  set chain_of {}
  foreach chain $chains {
    foreach m [lindex $chain 0] { dict set chain_of [$m getName] [lindex $chain 1] }
  }
  set parent {}
  set named {}
  foreach chain $chains {
    lassign $chain members end
    lappend named [list [lmap m $members {$m getName}] $end]
  }
  foreach chain $chains {
    lassign $chain members end
    set up [net_driver_inst [[[lindex $members 0] findITerm A] getNet]]
    set p ""
    set guard 0
    while {$up ne "" && $guard < 200} {
      if {[dict exists $chain_of [$up getName]]} { set p [dict get $chain_of [$up getName]]; break }
      set a [$up findITerm A]
      if {$a eq "NULL"} { set a [$up findITerm CLK] }
      if {$a eq "NULL" || [$a getNet] eq "NULL"} { break }
      set up [net_driver_inst [$a getNet]]
      incr guard
    }
    dict set parent $end $p
  }
  set chains $named
  set settled {}
  set removed 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set acted 0
    set next {}
    foreach chain $chains {
      lassign $chain members end
      if {[dict exists $settled $end]} { lappend next $chain; continue }
      set p [dict get $parent $end]
      if {$p ne "" && ![dict exists $settled $p]} { lappend next $chain; continue }
      set alive $members
      if {![llength $alive]} { dict set settled $end 1; lappend next $chain; continue }
      set head_in "[lindex $alive 0]/A"
      set arrival [clock_rise_arrival $end]
      set stage [expr {($arrival - [clock_rise_arrival $head_in]) / [llength $alive]}]
      set excess [expr {$arrival - [dict get $planned $end]}]
      set count [expr {min([llength $alive], int(floor($excess / $stage + 0.5)))}]
      for {set i 0} {$i < $count} {incr i} {
        remove_delay_buffer [$block findInst [lindex $alive end-$i]]
        incr removed
      }
      set alive [lrange $alive 0 end-[expr {max($count,0)}]]
      if {$count > 0} { puts [format "cts: trim round %d, chain to %s %.1f ps late, stage %.1f ps, %d of %d taken out" $round $end $excess $stage $count [expr {[llength $alive] + $count}]] }
      dict set settled $end 1
      incr acted
      lappend next [list $alive $end]
    }
    set chains $next
    if {!$acted} { break }
  }
  estimate_parasitics -placement
  puts "cts: $removed delay buffers taken out"
}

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

# Tell whether an output drives a register's clock pin
proc drives_register {output} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Split a clock's tree into balance points: the clock gates, the root buffer of each register tree that
# the builder hangs beside a net's clock gates (clkbuf_regs_*), and each buffer that drives ungated
# registers, which could not be delayed otherwise. Each point has the registers that it reaches
# without passing another point, and the points directly below it. The port is the root point.
proc balance_points {block port} {
  set ::bp_parent($port) ""
  set ::bp_children($port) {}
  set ::bp_sinks($port) {}
  set ::bp_pin($port) ""
  set queue [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net point
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set child ""
      if {[string match SDF* $master]} {
        lappend ::bp_sinks($point) $name/CLK
        continue
      } elseif {[string match ICG* $master]} {
        set child $name
        set pin $name/CLK
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[string match clkbuf_regs_* $name] || ($point eq $port && [drives_register $output])} {
          set child $name
          set pin $name/A
        }
      } else {
        continue
      }
      set next $point
      if {$child ne ""} {
        set ::bp_parent($child) $point
        set ::bp_children($child) {}
        set ::bp_sinks($child) {}
        set ::bp_pin($child) $pin
        lappend ::bp_children($point) $child
        set next $child
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}

# Give the mean arrival of the rising clock edge at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Give the latest mean arrival of any group of registers at or below a point, or "" if it reaches none
proc subtree_latest {point} {
  set latest ""
  if {[llength $::bp_sinks($point)]} {
    set latest [mean_arrival $::bp_sinks($point)]
  }
  set ::bp_mean($point) $latest
  foreach child $::bp_children($point) {
    set below [subtree_latest $child]
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  set ::bp_latest($point) $latest
  return $latest
}

# Balance a clock's register groups to the latest group's mean, top down. A point is delayed by buffers in
# front of it while every group below it is early, and waits until its parent has taken what it can, so that
# delay goes as near the root as possible and is shared. Delay after a clock gate would stop with the gate
# in idle, but the gates' enables come from registers of the same late tree, and with the gates clocked
# early their checks failed by up to 534 ps (run 017), so the delay stays in front of the gates.
proc balance_clock {block port step buffer_cell} {
  balance_points $block $port
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set target [subtree_latest $port]
    if {$round == 0} {
      puts [format "cts: %s, latest register group mean %.1f ps before balancing" $port $target]
      set means {}
      foreach point [array names ::bp_mean] {
        if {$::bp_mean($point) ne ""} {
          lappend means [list $point $::bp_mean($point) [llength $::bp_sinks($point)]]
        }
      }
      foreach entry [lrange [lsort -real -decreasing -index 1 $means] 0 4] {
        puts [format "cts: %s, late group %s, %d registers, mean %.1f ps" $port {*}[lrange $entry 0 0] [lindex $entry 2] [lindex $entry 1]]
      }
    }
    set plan {}
    foreach point [array names ::bp_parent] {
      set parent $::bp_parent($point)
      if {$parent eq "" || $::bp_latest($point) eq ""} {
        continue
      }
      set count [expr {int(($target - $::bp_latest($point)) / $step)}]
      set parent_count [expr {$parent eq $port ? 0 : int(($target - $::bp_latest($parent)) / $step)}]
      if {$count > 0 && $parent_count == 0} {
        lappend plan [list $point $count [expr {$target - $::bp_latest($point)}]]
      }
    }
    if {![llength $plan]} {
      break
    }
    foreach entry [lsort -index 0 $plan] {
      lassign $entry point count deficit
      set pin $::bp_pin($point)
      lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] placed x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clkbal_${port}_${inserted} -net_name clkbal_net_${port}_${inserted}
        incr inserted
      }
      puts [format "cts: balance round %d, %s %.1f ps early, %d buffers" $round $pin $deficit $count]
    }
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set target [subtree_latest $port]
  set spread {}
  foreach point [array names ::bp_mean] {
    if {$::bp_mean($point) ne ""} {
      lappend spread $::bp_mean($point)
    }
  }
  set spread [lsort -real $spread]
  puts [format "cts: %s, %d balance buffers, group means %.1f to %.1f ps over %d groups" \
    $port $inserted [lindex $spread 0] [lindex $spread end] [llength $spread]]
  array unset ::bp_parent
  array unset ::bp_children
  array unset ::bp_sinks
  array unset ::bp_pin
  array unset ::bp_mean
  array unset ::bp_latest
  return $inserted
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set step $::env(FLOW_CTS_BALANCE_STEP)
foreach port {clk_core pclk} {
  balance_clock $block $port $step $::env(FLOW_CTS_BALANCE_BUF)
}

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
# tree that is reached early enough for the macro's pins to see the edge at the target. The macros then clock
# ahead of most registers, so that their 50 ps of hold is met by the registers' own clock-to-output, while the
# macros' read data still reaches the registers in time. The buffer's own delay depends on its input slew and
# the wire to the macro, so each macro is fed again from an earlier or later net until its pins arrive within
# the window below the target.
set taps {}
foreach net [ungated_tree_nets $block clk_core] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend taps [list $net $arrival {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
proc nearest_tap {taps x y low high} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net arrival leaf_x leaf_y
    if {$arrival > $high || $arrival < $low} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set macro_buffer [[ord::get_db] findMaster $::env(FLOW_CTS_MACRO_BUF)]
set window $::env(FLOW_CTS_MACRO_WINDOW)
set clock_pins_of {}
foreach iterm $macro_pins {
  dict lappend clock_pins_of [$iterm getInst] $iterm
}
set macro_buffers {}
set index 0
dict for {inst iterms} $clock_pins_of {
  lassign [[lindex $iterms 0] getAvgXY] placed x y
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # Start from an estimate of the buffer's delay into the macro's clock pins
  lappend macro_buffers [list $buffer [lindex $iterms 0] $x $y [expr {$target - 60.0}]]
  incr index
}
set centre [expr {$target - $window / 2.0}]
array set best_tap {}
for {set round 0} {$round < 4} {incr round} {
  set next {}
  foreach entry $macro_buffers {
    lassign $entry buffer pin x y feed
    set tap [nearest_tap $taps $x $y [expr {$feed - $window}] $feed]
    if {$tap eq ""} {
      error "cts: no net of the ungated tree is reached between [format %.1f [expr {$feed - $window}]] and [format %.1f $feed] ps"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    lappend next [list $buffer $pin $x $y $feed $tap]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set macro_buffers {}
  set misses 0
  foreach entry $next {
    lassign $entry buffer pin x y feed tap
    set arrival [clock_rise_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set name [$buffer getName]
    if {![info exists best_tap($name)] || abs($arrival - $centre) < abs([lindex $best_tap($name) 1] - $centre)} {
      set best_tap($name) [list $tap $arrival]
    }
    if {$arrival > $target || $arrival < $target - $window} {
      incr misses
      set feed [expr {$feed - ($arrival - $centre)}]
    }
    lappend macro_buffers [list $buffer $pin $x $y $feed]
  }
  puts [format "cts: macro round %d, %d macros outside %.1f to %.1f ps" $round $misses [expr {$target - $window}] $target]
  if {!$misses} {
    break
  }
}

# Keep for each macro the feed that came nearest the middle of the window
set arrivals {}
foreach entry $macro_buffers {
  set buffer [lindex $entry 0]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best_tap([$buffer getName]) 0]
  lappend arrivals [lindex $best_tap([$buffer getName]) 1]
}
set arrivals [lsort -real $arrivals]
puts [format "cts: macro clock pins %.1f to %.1f ps, target %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $target]
puts "cts: $index macro clock buffers fed from the ungated tree"
estimate_parasitics -placement
repair_clock_nets

# Legalize the tree's buffers, and keep the tree before repair for review
detailed_placement
check_placement
write_db $out/4_1_tree.odb
estimate_parasitics -placement
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set trunk 0.0
set nbuf 0
set seen {}
foreach net [ungated_tree_nets $block clk_core] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
      set trunk [expr {$trunk + $total}]
      incr nbuf
    }
  }
}
set icg 0.0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage total
    set icg [expr {$icg + $total}]
  }
}
puts [format "cts: probe trunk %d cells %.1f uW at SS, ICGs %.1f uW" $nbuf [expr {$trunk*1e6}] [expr {$icg*1e6}]]
exit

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
