# Detailed routing with fill cells
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/8_grt.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the rows ahead of routing, with plain fill cells
# The kit's decap cells break rule M1.b beside some cells, and fillers placed now are routed around.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route on the global route's guides, and count the markers left
detailed_route -output_drc $::env(RESULTS)/9_route_drc.rpt -verbose 1
set report [open $::env(RESULTS)/9_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations left"

# Save before extraction, which drops the router's patches
save_stage 9_route

# Time every scene on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end > $::env(RESULTS)/9_route_setup.rpt
report_checks -path_delay max -digits 3 >> $::env(RESULTS)/9_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/9_route_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/9_route_hold.rpt
