# TSU global placement

source [file join [file dirname [info script]] common.tcl]
read_db $out/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl

# Place for timing. Routability reweighting stays off, since the global route of this placement has no overflow.
global_placement -timing_driven \
  -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left $::env(FLOW_CELL_PAD) -pad_right $::env(FLOW_CELL_PAD)

write_db $out/3_1_global_place.odb
