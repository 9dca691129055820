# TSU final database and views

source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_FINAL_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Write the database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_sdc $out/6_final.sdc
puts "final: database, DEF, netlist and constraints written from [file tail $::env(FLOW_FINAL_IN)]"
