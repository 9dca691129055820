# Always-on clock tree power by sink class
#
#   TREE_DB=... TREE_SPEF=... TREE_VCD=... openroad -no_init -no_splash -exit scripts/tree_power.tcl
#
# Walks the clk_core tree from the port down to the first clock gate, register or macro pin on each branch,
# and sums the power of every buffer and inverter on the way in the window of the VCD. A buffer whose sinks
# all fall in one class is counted to that class, others to the classes that share it. The environment
# also needs FLOW_HOME, FLOW_LIB_DIR, FLOW_OUT and FLOW_THREADS, as for the flow's own scripts.

set ::env(FLOW_CORNER) TT
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_db $::env(TREE_DB)
read_sdc [file join [file dirname [file normalize [info script]]] .. sdc tsu_func.sdc]
read_spef $::env(TREE_SPEF)
set_propagated_clock [all_clocks]
read_vcd -scope $::env(TREE_SCOPE) $::env(TREE_VCD)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV)} $master]
}

proc dynamic_power {name} {
  lassign [sta::instance_power [sta::find_instance $name] $::scene] internal switching leakage total
  return [expr {$internal + $switching}]
}

proc value_or_zero {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

# Give the first register or macro reached from a net
proc first_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [first_sink [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Classify a sink of the always-on tree
proc sink_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  if {[string match ICG* $master]} {
    if {[regexp {^u_(wr|rd)_lane} $name]} {
      return "lane gates"
    }
    if {[regexp {^u_[a-z_]+_gate\.|^u_agen.*u_gate\.} $name]} {
      return "unit gates"
    }
    set register [first_sink [[$inst findITerm GCLK] getNet]]
    if {$register ne "" && [regexp {^u_xbar_(wr|rd)\.} [$register getName]]} {
      return "lane queues"
    }
    return "other"
  }
  if {[regexp {^u_xbar_(wr|rd)\.} $name]} {
    return "lane queues"
  }
  return "other"
}

# Walk the tree and count each buffer to the classes below it
proc walk {net} {
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set classes {}
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set classes [walk [$output getNet]]
      }
      set key [expr {[llength $classes] ? [join [lsort $classes] " + "] : "no sink (tree load cells)"}]
      dict incr ::buffer_count $key
      dict set ::buffer_power $key [expr {[value_or_zero $::buffer_power $key] + [dynamic_power [$inst getName]]}]
      lappend below {*}$classes
    } else {
      set class [sink_class $inst]
      dict incr ::sink_count $class
      if {![[$inst getMaster] isBlock]} {
        dict set ::sink_power $class [expr {[value_or_zero $::sink_power $class] + [dynamic_power [$inst getName]]}]
      }
      lappend below $class
    }
  }
  return [lsort -unique $below]
}

set ::buffer_count {}
set ::buffer_power {}
set ::sink_count {}
set ::sink_power {}
walk [[$block findBTerm clk_core] getNet]
set total 0.0
foreach key [lsort [dict keys $::buffer_power]] {
  set power [expr {[dict get $::buffer_power $key] * 1e6}]
  set total [expr {$total + $power}]
  puts [format "tree_power: buffers for %-40s %4d %8.1f uW" $key [dict get $::buffer_count $key] $power]
}
foreach class [lsort [dict keys $::sink_count]] {
  set power [expr {[value_or_zero $::sink_power $class] * 1e6}]
  set total [expr {$total + $power}]
  puts [format "tree_power: sinks of %-43s %4d %8.1f uW" $class [dict get $::sink_count $class] $power]
}
puts [format "tree_power: always-on clk_core tree and its sinks %.1f uW" $total]
