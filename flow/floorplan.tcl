# TSU floorplan outline and scan flops

source [file join [file dirname [info script]] common.tcl]

read_verilog $out/1_synth.v
link_design $::env(FLOW_TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# Drop the buffers that ABC left, repair buffers again later
remove_buffers

# Swap every plain flop for the scan flop of the same drive, shift enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach term {D CLK QN} {
    lappend pins $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"

# Join the test enable of every clock gate to scan_en, so that gated flops shift
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  }
}
puts "scan swap: $joined clock gates joined to scan_en"

# Sum the cell and macro area with scan flops in
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core was sized at RTL freeze from the synthesized area with scan flops, at the starting utilization and
# aspect, and stays fixed since then
set core_width $::env(FLOW_CORE_WIDTH)
set core_height $::env(FLOW_CORE_HEIGHT)

# Keep a margin of eight rows, which is also a whole number of M4 pitches for the macro pins
set margin [expr {8 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $out/2_floorplan_area.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report "scan_flops $swapped"
close $report
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height $utilization]

write_db $out/2_1_floorplan.odb
