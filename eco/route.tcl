# ECO round routing: the windowed route of flow/eco_route.tcl, or, where the round only swapped cells to
# threshold-voltage flavours of the same footprint and so listed no net, a copy of the edited database after
# a check that every signal net still has its wire

set listing [open $::env(ECO_ROUTE_NETS)]
set names [string trim [read $listing]]
close $listing
if {$names ne ""} {
  source [file join [file dirname [info script]] .. flow eco_route.tcl]
} else {
  file delete -force $::env(ECO_ROUTE_OUT)
  read_db $::env(ECO_ROUTE_IN)
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    puts "eco_route: FAIL no net is listed to route, but [llength $open] signal nets have no wire, [lindex $open 0] first"
    exit 1
  }
  puts "eco_route: no net is listed to route, and every signal net has its wire"
  if {[info exists ::env(ECO_ROUTE_LIST)]} {
    close [open $::env(ECO_ROUTE_LIST) w]
  }
  write_db $::env(ECO_ROUTE_OUT)
  puts "eco_route: wrote $::env(ECO_ROUTE_OUT)"
}
