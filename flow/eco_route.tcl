# TSU ECO detailed route

set eco_route_home [file dirname [file normalize [info script]]]

# Every shape of a net's wire as one line: a segment by layer and corners, a via by name and origin
proc eco_route_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set name [$net getName]
  set lines {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend lines "$name via [$via getName] [join [$shape getViaXY]]"
      } else {
        lappend lines "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }

  # Add the patches, which the path iterator skips. Each is offset from the point before it.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set first [$decoder getJunctionId]
      lassign $point x y
      set corners {}
      foreach step {0 1 2 3} offset [list $x $y $x $y] {
        lappend corners [expr {$offset + [$wire getData [expr {$first + $step}]]}]
      }
      lappend lines "$name [[$decoder getLayer] getName] [join $corners]"
    }
  }
  return $lines
}

proc eco_route_digest {block names} {
  global eco_route_scratch
  set lines {}
  foreach name $names {
    lappend lines {*}[eco_route_shapes [$block findNet $name]]
  }
  set channel [open $eco_route_scratch/digest.txt w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  return [lindex [exec sha256sum $eco_route_scratch/digest.txt] 0]
}

# Copy the routed wires written by the scratch session into this database, with layers, vias and
# rules looked up by name
proc eco_route_copy {block dump} {
  set tech [ord::get_db_tech]
  set channel [open $dump]
  set lines [split [read $channel] \n]
  close $channel

  # Create the block vias that the router added
  foreach line $lines {
    if {[lindex $line 0] ne "A" || [$block findVia [lindex $line 1]] ne "NULL"} {
      continue
    }
    set via [odb::dbVia_create $block [lindex $line 1]]
    foreach {layer x1 y1 x2 y2} [lrange $line 2 end] {
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    puts "eco_route: via [lindex $line 1] added"
  }

  set encoder [odb::dbWireEncoder]
  set copied 0
  foreach line $lines {
    set fields [split $line " "]
    set code [lindex $fields 0]
    switch -- $code {
      N {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
          error "eco_route: net [lindex $fields 1] of the route is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set junctions [dict create]
        incr copied
      }
      P - J - S {
        if {$code eq "P"} {
          lassign $fields code layer type rule
        } else {
          lassign $fields code junction layer type rule
          set junction [dict get $junctions $junction]
        }
        set layer [$tech findLayer $layer]
        set arguments [expr {$code eq "P" ? [list $layer $type] : $code eq "J" ? [list $junction $type] : [list $junction $layer $type]}]
        if {$rule ne ""} {
          set ndr [$block findNonDefaultRule $rule]
          if {$ndr eq "NULL"} {
            set ndr [$tech findNonDefaultRule $rule]
          }
          lappend arguments [$ndr getLayerRule $layer]
        }
        set command [dict get {P newPath J newPath S newPathShort} $code]
        $encoder $command {*}$arguments
      }
      X {
        dict set junctions [lindex $fields 3] [$encoder addPoint [lindex $fields 1] [lindex $fields 2]]
      }
      E {
        dict set junctions [lindex $fields 4] [$encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
      }
      T {
        dict set junctions [lindex $fields 2] [$encoder addTechVia [$tech findVia [lindex $fields 1]]]
      }
      V {
        dict set junctions [lindex $fields 2] [$encoder addVia [$block findVia [lindex $fields 1]]]
      }
      B {
        $encoder addRect {*}[lrange $fields 1 4]
      }
      Z {
        $encoder end
      }
      A - {} {
      }
      default {
        error "eco_route: unknown line in $dump: $line"
      }
    }
  }
  return $copied
}

# Route the changed nets of the session's database in a scratch session, with every other signal net held
# as special wiring, and copy their wires back. The listed nets are routed, or with no list every signal
# net with two or more pins and no wire. Fails on route violations, antenna violations, an open net or any
# change to a held net's shapes, and returns the number of nets routed.
proc eco_route {{listing {}}} {
  global eco_route_scratch eco_route_home
  set started [clock seconds]
  set block [ord::get_db_block]
  set eco_route_scratch $::env(FLOW_OUT)/eco_route
  file delete -force $eco_route_scratch
  file mkdir $eco_route_scratch

  # Sort the nets into routed and held
  set routed {}
  set listed [dict create]
  if {$listing ne ""} {
    set channel [open $listing]
    set routed [lsort -unique [split [string trim [read $channel]]]]
    close $channel
    foreach name $routed {
      dict set listed $name 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {$listing eq ""} {
      if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend routed $name
        continue
      }
    } elseif {[dict exists $listed $name]} {
      continue
    }
    lappend held $name
  }
  foreach name $routed {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: listed net $name is not in the database"
    }
  }
  set channel [open $eco_route_scratch/nets.txt w]
  puts $channel [join $routed \n]
  close $channel
  set before [eco_route_digest $block $held]
  puts "eco_route: [llength $routed] nets to route, [llength $held] held, digest [string range $before 0 15]"

  # Route in the scratch session
  write_def $eco_route_scratch/patched.def
  puts "eco_route: wrote the DEF in [expr {[clock seconds] - $started}] s"
  set script $eco_route_home/eco_route.py
  set log $eco_route_scratch/scratch.log
  set environment [list ECO_ROUTE_SCRATCH=$eco_route_scratch]
  if {[catch {exec env {*}$environment openroad -python -no_splash -threads $::env(FLOW_THREADS) $script >& $log} message]} {
    puts [exec tail -20 $log]
    error "eco_route: scratch session failed, see $log"
  }
  foreach line [split [exec grep ^eco_route: $log] \n] {
    puts $line
  }
  set channel [open $eco_route_scratch/result.txt]
  set result [dict create {*}[read $channel]]
  close $channel

  # Copy the routed wires and check them against the scratch session's
  set copied [eco_route_copy $block $eco_route_scratch/wires.txt]
  set copy [eco_route_digest $block $routed]
  set after [eco_route_digest $block $held]
  puts "eco_route: $copied nets copied in [expr {[clock seconds] - $started}] s"

  # Check antennas on the whole design
  check_antennas -report_file $eco_route_scratch/antennas.rpt
  set antennas [ant::antenna_violation_count]

  # Fail on any miss
  set misses {}
  if {[dict get $result violations] != 0} {
    lappend misses "[dict get $result violations] route violations ($eco_route_scratch/drc.rpt)"
  }
  if {$antennas != 0} {
    lappend misses "$antennas antenna violations"
  }
  if {[dict get $result opens] != 0 || $copied != [llength $routed]} {
    lappend misses "[dict get $result opens] open nets and [expr {[llength $routed] - $copied}] without wire"
  }
  if {[dict get $result held_converted] ne $before} {
    lappend misses "held wiring differs in the scratch session"
  }
  if {[dict get $result window_changed] != 0} {
    lappend misses "held wiring changed by the route"
  }
  if {[dict get $result strays] != 0} {
    lappend misses "[dict get $result strays] routed shapes near the edge of the scratch window"
  }
  if {$after ne $before} {
    lappend misses "held wiring changed by the copy"
  }
  if {$copy ne [dict get $result routed_digest]} {
    lappend misses "routed wiring differs from the scratch session's"
  }
  puts "eco_route: [dict get $result violations] route violations, $antennas antenna violations,\
    [dict get $result opens] open nets, held digest before [string range $before 0 15] after [string range $after 0 15]"
  if {[llength $misses] > 0} {
    error "eco_route: FAIL [join $misses {, }]"
  }
  puts "eco_route: [llength $routed] nets routed in [expr {[clock seconds] - $started}] s"
  return [llength $routed]
}

# Run as a step on ECO_ROUTE_IN, writing ECO_ROUTE_OUT only when every check passes
if {[info exists ::env(ECO_ROUTE_IN)]} {
  source [file join [file dirname [info script]] common.tcl]
  file delete -force $::env(ECO_ROUTE_OUT)
  read_db $::env(ECO_ROUTE_IN)
  set top $::env(FLOW_ROUTE_TOP)
  set_routing_layers -signal M2-$top -clock M4-$top
  set listing [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : ""}]
  if {[catch {eco_route $listing} message]} {
    puts $message
    exit 1
  }
  write_db $::env(ECO_ROUTE_OUT)
  puts "eco_route: wrote $::env(ECO_ROUTE_OUT)"
}
