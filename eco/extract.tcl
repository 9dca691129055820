# ECO round start extraction

source [file join [file dirname [info script]] .. flow common.tcl]
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco850"}]
read_db $::env(ECO_IN)

# Extract as sign-off does, with the kit's one set of rules and each cut layer's resistance. This session
# writes no database, because extract_parasitics drops the router's patches from the one that it reads.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF).tmp
file rename -force $::env(ECO_SPEF).tmp $::env(ECO_SPEF)
puts "$::eco_tag: extracted [file tail $::env(ECO_IN)] into [file tail $::env(ECO_SPEF)]"
