# TSU placement picture

source [file join [file dirname [info script]] common.tcl]
read_db $out/3_place.odb

# Show cells, macros and pins, with the grid left out
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/V7 Layers/M5 Layers/V4 Layers/V5 Layers/M6 Layers/V6 Layers/M7} {
  gui::set_display_controls $control visible false
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $out/3_place.png
puts "picture: $out/3_place.png"

# Save a small placement density map as well
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 600.0}] $out/3_place_density.png
puts "picture: $out/3_place_density.png"
