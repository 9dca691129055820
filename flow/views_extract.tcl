# TSU abstract, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set title $::env(VIEWS_TITLE)
set block [ord::get_db_block]

# Prepend the title line to a written view
proc add_title {file line} {
  set handle [open $file]
  set body [read $handle]
  close $handle
  set handle [open $file w]
  puts $handle $line
  puts -nonewline $handle $body
  close $handle
}

# Write the abstract before extraction, which drops the router's patches from the database.
# Every layer that the block uses is obstructed whole, so the top routes over it only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $views/tsu.lef
add_title $views/tsu.lef "# TSU abstract, $title"
puts "views_extract: abstract with [llength [$block getBTerms]] pins written"

# Write the netlists, with and without supply pins
write_verilog $views/tsu.v
write_verilog -include_pwr_gnd $views/tsu_pg.v
puts "views_extract: netlists written"

# Check the cut resistances that extraction takes from the database
foreach layer {V1 V2 V3 V4 V5 V6} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "views_extract: $layer has no resistance in the database"
  }
}

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $views/spef
write_spef $views/spef/SS.spef
foreach each {TT FF} {
  file copy -force $views/spef/SS.spef $views/spef/$each.spef
}
puts "views_extract: parasitics of [llength [$block getNets]] nets written for SS, TT and FF"
