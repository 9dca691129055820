# Detailed route of one window of a database

source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(WINDOW_BOX) { expr {round($value * $dbu)} }] x1 y1 x2 y2

# Keep the cells that lie wholly inside the window
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach term [$block getBTerms] {
  odb::dbBTerm_destroy $term
}

# Drop the old wires, and the nets left with one pin
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
  } else {
    incr nets
  }
}
puts "route_window: $kept instances and $nets nets in $::env(WINDOW_BOX)"

# Take the M2 rails and their vias out of the grid, to see what they cost the router
if {$::env(WINDOW_VARIANT) eq "no_m2_rails"} {
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
        } else {
          set bottom [[$sbox getTechLayer] getName]
        }
        if {$bottom eq "M2" || ([$sbox isVia] && $bottom eq "M1")} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "route_window: $removed M2 rail shapes and vias removed"
}

# Route as the flow does
set_routing_layers -signal M2-M7 -clock M4-M7
foreach entry {M2:0.5 M3:0.4 M4:0.25 M5:0.25 M6:0.25 M7:0.25} {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set start [clock seconds]
detailed_route -droute_end_iter $::env(WINDOW_PASSES) -or_seed 1 -verbose 1
puts "route_window: $::env(WINDOW_VARIANT) routed in [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] markers left"
