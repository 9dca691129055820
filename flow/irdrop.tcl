# TSU static IR drop of the grid

source [file join [file dirname [info script]] common.tcl]
read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give M8 and M9 the resistance that the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Add the macro powers to their instances
set ring_watts [expr {$::env(FLOW_RING_MW) / 1000.0}]
set cache_watts [expr {$::env(FLOW_CACHE_MW) / 1000.0}]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power $ring_watts }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power $cache_watts }
  }
}

# Feed each net only at its bumps, VSS half a pitch off VDD, each bump over all of its M9 straps under the pad.
# The flow's own analysis takes each pad and strap overlap as one pin; sign-off takes points along it.
set pitch [expr {int($::env(FLOW_BUMP_PITCH) * 1000)}]
set half_pad [expr {int($::env(FLOW_BUMP_PAD) * 500)}]
set step [expr {int($::env(FLOW_BUMP_POINT_STEP) * 1000)}]
set die [$block getDieArea]
set m9 [$tech findLayer M9]
set sources [open $out/3_bump_sources.txt w]
foreach net_name {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set points 0
  set bumps 0
  for {set x $offset} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
    for {set y $offset} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
      set hit 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $x - $half_pad)}]
        set right [expr {min($x1, $x + $half_pad)}]
        set bottom [expr {max($y0, $y - $half_pad)}]
        set top [expr {min($y1, $y + $half_pad)}]
        if {$left < $right && $bottom < $top} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m9 $left $bottom $right $top
          $pin setPlacementStatus FIRM
          # The pad touches the strap along all of its length, so sign-off gets a point every
          # FLOW_BUMP_POINT_STEP um along the strap under the pad, each at the centre of its step
          set steps [expr {max(1, int(round(($top - $bottom) / double($step))))}]
          for {set i 0} {$i < $steps} {incr i} {
            set y_point [expr {$bottom + ($top - $bottom) * ($i + 0.5) / $steps}]
            puts $sources [format "%s M9 %.3f %.3f" $net_name [expr {($left + $right) / 2000.0}] [expr {$y_point / 1000.0}]]
            incr points
          }
          set hit 1
        }
      }
      incr bumps $hit
    }
  }
  puts "irdrop: $net_name fed at $bumps bumps, $points points on M9"
}
close $sources

# Solve each net
set report [open $out/3_irdrop.rpt w]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/3_irdrop_$net_name.csv
  set worst 0.0
  set handle [open $out/3_irdrop_$net_name.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set line [format "%s worst_drop_mv %.2f drop_pct %.2f" $net_name [expr {$worst * 1000}] [expr {100 * $worst / $supply}]]
  puts $report $line
  puts "irdrop: $line"
}
close $report
