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
    if {[lindex $line 0] ne "A"} {
      continue
    }
    set via [$block findVia [lindex $line 1]]
    if {$via ne "NULL"} {
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set copied {}
      foreach {layer x1 y1 x2 y2} [lrange $line 2 end] {
        lappend copied [list $layer $x1 $y1 $x2 $y2]
      }
      if {[lsort $boxes] ne [lsort $copied]} {
        error "eco_route: via [lindex $line 1] of the route differs from the one in the database"
      }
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

proc eco_route_read {path} {
  set channel [open $path]
  set contents [read $channel]
  close $channel
  return $contents
}

# Names are read by splitting on white space, because a Tcl list drops the backslashes of escaped names
proc eco_route_names {path} {
  return [lsearch -all -inline -not -exact [split [eco_route_read $path] " \n"] {}]
}

proc eco_route_write {path names} {
  set channel [open $path w]
  puts $channel [join $names \n]
  close $channel
}

# Run one scratch session of the given stage in its own folder and return its result
proc eco_route_session {stage work args} {
  global eco_route_scratch eco_route_home
  file mkdir $work
  set log $work/scratch.log
  set environment [list ECO_ROUTE_SCRATCH=$eco_route_scratch ECO_ROUTE_WORK=$work ECO_ROUTE_STAGE=$stage {*}$args]
  if {[catch {exec env {*}$environment openroad -python -no_splash -threads $::env(FLOW_THREADS) \
      $eco_route_home/eco_route.py >& $log} message]} {
    puts [exec tail -20 $log]
    error "eco_route: scratch session failed, see $log"
  }
  return [dict create {*}[eco_route_read $work/result.txt]]
}

# Route the changed nets of the session's database in scratch sessions, with every other signal net held
# as special wiring, and copy their wires back. The listed nets are routed, or with no list every signal net
# with two or more pins and no wire. Held nets with wiring on M1 or M2 over a signal pin of the listed cells
# (the new and moved ones) are routed again as well. Nets that lie close together form a group, and each
# group is routed in a window of its own, small groups several to a session. A window left with violations
# is routed again with the held nets in its markers or over its unreachable pins released, for at most
# ECO_ROUTE_ROUNDS rounds. Fails on route violations, antenna violations, an open net or any change to a held
# net's shapes, and returns the number of nets routed.
proc eco_route {{listing {}} {cell_listing {}}} {
  global eco_route_scratch
  set started [clock seconds]
  set block [ord::get_db_block]
  set eco_route_scratch $::env(FLOW_OUT)/eco_route
  file delete -force $eco_route_scratch
  file mkdir $eco_route_scratch

  # Sort the nets into routed and held
  set routed [dict create]
  if {$listing ne ""} {
    foreach name [eco_route_names $listing] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco_route: listed net $name is not in the database"
      }
      dict set routed $name 1
    }
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        dict set routed [$net getName] 1
      }
    }
  }
  set cells [dict create]
  if {$cell_listing ne ""} {
    foreach name [eco_route_names $cell_listing] {
      dict set cells $name 1
    }
  }
  puts "eco_route: [dict size $routed] nets to route, [dict size $cells] new or moved cells"
  write_def $eco_route_scratch/patched.def
  puts "eco_route: wrote the DEF in [expr {[clock seconds] - $started}] s"

  # Route in rounds. A window that routed clean is kept as long as a later round forms it again.
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
  set clean [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set work $eco_route_scratch/round$round
    file mkdir $work
    eco_route_write $work/nets.txt [dict keys $routed]
    eco_route_write $work/cells.txt [dict keys $cells]
    set prepared [eco_route_session prepare $work]
    foreach name [eco_route_names $work/released.txt] {
      dict set routed $name 1
    }
    set windows [split [string trim [eco_route_read $work/windows.txt]] \n]
    puts "eco_route: round $round, [dict size $routed] nets to route in [dict get $prepared groups] groups and\
      [llength $windows] windows, [dict get $prepared released] held nets released over cells,\
      [expr {[clock seconds] - $started}] s"

    set results {}
    set release {}
    set reach {}
    set index 0
    foreach nets $windows {
      if {[dict exists $clean $nets]} {
        lappend results [dict get $clean $nets]
        incr index
        continue
      }
      set folder $work/window$index
      set result [eco_route_session route $folder ECO_ROUTE_PREPARED=$work ECO_ROUTE_WINDOW=$index]
      dict set result folder $folder
      dict set result nets [split $nets " "]
      lappend results $result
      set passes [regexp -all -inline {Number of violations = (\d+)} [eco_route_read $folder/scratch.log]]
      puts "eco_route: round $round window $index, [llength [dict get $result nets]] nets in [dict get $result window]% of the\
        die, violations by pass [join [lmap {line count} $passes {set count}] { }], peak [dict get $result peak] MB,\
        [expr {[clock seconds] - $started}] s"
      if {[dict get $result violations] == 0} {
        dict set clean $nets $result
      }
      lappend release {*}[eco_route_names $folder/release.txt]
      lappend reach {*}[eco_route_names $folder/reach.txt]

      # Release the held nets over the pins that the router could not reach as well
      foreach {line cell} [regexp -all -inline {DRT-1231\][^\n]* for ([^ /]+)/} [eco_route_read $folder/scratch.log]] {
        lappend reach $cell
      }
      incr index
    }
    set violations 0
    foreach result $results {
      incr violations [dict get $result violations]
    }
    if {$violations == 0} {
      break
    }
    puts "eco_route: round $round left $violations violations, [llength [lsort -unique $release]] held nets in the\
      markers and [llength [lsort -unique $reach]] cells to clear"
    if {$round == $rounds} {
      break
    }
    set fresh 0
    foreach name $release {
      if {![dict exists $routed $name]} {
        dict set routed $name 1
        incr fresh
      }
    }
    foreach name $reach {
      if {![dict exists $cells $name]} {
        dict set cells $name 1
        incr fresh
      }
    }
    if {$fresh == 0} {
      break
    }
  }

  # Hold every net that is not routed
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $routed [$net getName]]} {
      lappend held [$net getName]
    }
  }
  set before [eco_route_digest $block $held]

  # Copy the routed wires and check them against the scratch sessions'
  set copied 0
  set differ 0
  foreach result $results {
    incr copied [eco_route_copy $block [dict get $result folder]/wires.txt]
    if {[eco_route_digest $block [dict get $result nets]] ne [dict get $result routed_digest]} {
      incr differ
    }
  }
  set after [eco_route_digest $block $held]
  puts "eco_route: $copied nets copied in [expr {[clock seconds] - $started}] s"

  # Check antennas on the whole design
  check_antennas -report_file $eco_route_scratch/antennas.rpt
  set antennas [ant::antenna_violation_count]

  # Fail on any miss
  set totals [dict create violations 0 opens 0 window_changed 0 strays 0]
  foreach result $results {
    foreach key [dict keys $totals] {
      dict incr totals $key [dict get $result $key]
    }
  }
  set misses {}
  if {[dict get $totals violations] != 0} {
    lappend misses "[dict get $totals violations] route violations ($work/window*/drc.rpt)"
  }
  if {$antennas != 0} {
    lappend misses "$antennas antenna violations"
  }
  if {[dict get $totals opens] != 0 || $copied != [dict size $routed]} {
    lappend misses "[dict get $totals opens] open nets and [expr {[dict size $routed] - $copied}] without wire"
  }
  if {[dict get $prepared held_converted] ne $before} {
    lappend misses "held wiring differs in the scratch session"
  }
  if {[dict get $totals window_changed] != 0} {
    lappend misses "held wiring changed by the route"
  }
  if {[dict get $totals strays] != 0} {
    lappend misses "[dict get $totals strays] routed shapes near the edge of the scratch window"
  }
  if {$after ne $before} {
    lappend misses "held wiring changed by the copy"
  }
  if {$differ != 0} {
    lappend misses "routed wiring of $differ windows differs from the scratch session's"
  }
  puts "eco_route: [dict get $totals violations] route violations, $antennas antenna violations,\
    [dict get $totals opens] open nets, held digest before [string range $before 0 15] after [string range $after 0 15]"
  if {[llength $misses] > 0} {
    error "eco_route: FAIL [join $misses {, }]"
  }
  puts "eco_route: [dict size $routed] nets routed in [llength $results] windows in [expr {[clock seconds] - $started}] s"

  # List every net that was routed again, the released held nets included, for the check that every other
  # net keeps its wire (scripts/wire_keep.py)
  if {[info exists ::env(ECO_ROUTE_LIST)]} {
    eco_route_write $::env(ECO_ROUTE_LIST) [lsort [dict keys $routed]]
  }
  return [dict size $routed]
}

# Run as a step on ECO_ROUTE_IN, writing ECO_ROUTE_OUT only when every check passes
if {[info exists ::env(ECO_ROUTE_IN)]} {
  source [file join [file dirname [info script]] common.tcl]
  file delete -force $::env(ECO_ROUTE_OUT)
  read_db $::env(ECO_ROUTE_IN)
  set top $::env(FLOW_ROUTE_TOP)
  set_routing_layers -signal M2-$top -clock M4-$top
  set listing [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : ""}]
  set cells [expr {[info exists ::env(ECO_ROUTE_CELLS)] ? $::env(ECO_ROUTE_CELLS) : ""}]
  if {[catch {eco_route $listing $cells} message]} {
    puts $message
    exit 1
  }
  write_db $::env(ECO_ROUTE_OUT)
  puts "eco_route: wrote $::env(ECO_ROUTE_OUT)"
}
