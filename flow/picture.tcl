# TSU layout picture

source [file join [file dirname [info script]] common.tcl]
set tag [expr {[info exists ::env(FLOW_PICTURE_TAG)] ? $::env(FLOW_PICTURE_TAG) : "3_place"}]
read_db $out/$tag.odb
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

# Show cells, macros, pins and signal wires, with the grid left out
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/V7}
if {$tag eq "3_place"} {
  lappend hidden Layers/M5 Layers/V4 Layers/V5 Layers/M6 Layers/V6 Layers/M7
}
foreach control $hidden {
  gui::set_display_controls $control visible false
}
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $out/$tag.png
puts "picture: $out/$tag.png"

# Save a small placement density map of the placement as well
if {$tag eq "3_place"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -area [list 0 0 $width $height] -resolution [expr {$width / 600.0}] $out/3_place_density.png
  puts "picture: $out/3_place_density.png"
}
