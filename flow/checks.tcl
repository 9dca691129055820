# TSU placement checks

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_CHECK_DB)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Stop on an endpoint that no constraint reaches
with_output_to_variable setup_problems {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "checks: check_setup found unconstrained or unclocked logic"
}
puts "checks: check_setup is clean"

# Stop on a macro outside the core, off the rows' grid or on another macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "checks: [$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270} {
    error "checks: [$inst getName] is off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "checks: [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "checks: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "checks: [llength $macros] macros inside the core, on the grid and apart"

# Stop on a supply pin that no net reaches, or a grid that falls apart
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "checks: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "checks: every supply pin is connected"
