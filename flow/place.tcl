# Placement with timing repair
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/5_scan_stitch.odb
read_timing_views
read_sdc $::env(FLOW_SDC)
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Keep the repairs off the SRAMs' output nets
# The read path allows no logic, and its flip-flops are moved to the pins before the trees are built.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# Place again with the chains and the scan enable tree
global_placement -density 0.60 -pad_left 1 -pad_right 1 -incremental
estimate_parasitics -placement

# Repair slews, loads and fanout, then legalize
repair_design
detailed_placement
check_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# Report timing and utilization
puts "place: setup at the slow corner"
report_checks -corner slow -path_delay max -format slack_only -digits 3
report_tns -max -digits 3
puts "place: hold at the fast corner, before the clock tree"
report_checks -corner fast -path_delay min -format slack_only -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(RESULTS)/6_place_setup.rpt
report_checks -path_delay max -corner slow -digits 3 >> $::env(RESULTS)/6_place_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $::env(RESULTS)/6_place_hold.rpt
report_design_area
save_stage 6_place
save_netlist 6_place
