# TSU detailed route and fill

source [file join [file dirname [info script]] common.tcl]
read_db $out/5_1_groute.odb
set top $::env(FLOW_ROUTE_TOP)
set_routing_layers -signal M2-$top -clock M4-$top

# Route on the global route's guides, with a marker report after every pass to show where the markers sit
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(FLOW_DROUTE_ITERATIONS) \
  -or_seed 1 \
  -save_guide_updates \
  -verbose 1
write_db $out/5_2_droute.odb

# Check antennas, which the platform's technology file does not rule
check_antennas -report_file $out/5_2_antennas.rpt

# Fill every free site of the rows
filler_placement $::env(FLOW_FILL_CELLS)
check_placement
global_connect
write_db $out/5_route.odb
