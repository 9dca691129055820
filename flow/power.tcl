# TSU taps and power grid

source [file join [file dirname [info script]] common.tcl]
read_db $out/2_3_pins.odb

# Place taps, with the rows cut around each macro's halo
set halo $::env(FLOW_MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, sparse M5 straps, M8 and M9 mesh under the bumps
set mesh_pitch $::env(FLOW_MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(FLOW_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 2.0

# Double the mesh over the ring buffers, which draw the most power per area, with a pair of straps between each pair of the base mesh
set block [ord::get_db_block]
set core [$block getCoreArea]
set rings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend rings [$inst getBBox]
  }
}
set ring_x0 [expr {([tcl::mathfunc::min {*}[lmap box $rings {$box xMin}]] - [$core xMin]) / 1000.0}]
set ring_x1 [expr {([tcl::mathfunc::max {*}[lmap box $rings {$box xMax}]] - [$core xMin]) / 1000.0}]
set ring_y0 [expr {([tcl::mathfunc::min {*}[lmap box $rings {$box yMin}]] - [$core yMin]) / 1000.0}]
set ring_y1 [expr {([tcl::mathfunc::max {*}[lmap box $rings {$box yMax}]] - [$core yMin]) / 1000.0}]
set half [expr {$mesh_pitch / 2.0}]
set first_x [expr {2.0 + $half + $mesh_pitch * floor(($ring_x0 - 2.0 - $half) / $mesh_pitch)}]
set first_y [expr {2.0 + $half + $mesh_pitch * floor(($ring_y0 - 2.0 - $half) / $mesh_pitch)}]
set count_x [expr {int(ceil(($ring_x1 - $first_x) / $mesh_pitch)) + 1}]
set count_y [expr {int(ceil(($ring_y1 - $first_y) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset $first_x -number_of_straps $count_x
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset $first_y -number_of_straps $count_y
puts [format "power: mesh doubled over the ring buffers, %d M9 and %d M8 pairs" $count_x $count_y]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the M5 to M8 stack cuts at 78 nm and keep eight rows, because the default V6 pitch leaves 34 nm
# where the deck wants 45, and a stack as tall as the M8 strap leaves M6 landings over the 640 nm limit
set stack_vias {-cut_pitch 0.078 -max_rows 8}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_vias

# Via arrays between the wide M8 and M9 straps break the cut spacing at the default pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Denser M5 straps over each macro, joined to its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(FLOW_MACRO_M5_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} {*}$stack_vias
pdngen

# Check every supply pin and the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "power: $unconnected supply pins are unconnected"
}
puts "power: every supply pin is connected"

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
