# Last repairs on the routed design, and the sign-off views
source $::env(FLOW_DIR)/setup.tcl
source $::env(ROUTE_HOOKS)
read_db $::env(RESULTS)/9_route.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Worst slack of a kind, over every scene
proc worst {kind} {
    with_output_to_variable report { report_worst_slack -$kind -digits 4 }
    regexp {(-?[0-9.]+)} $report -> slack
    return $slack
}

# Count the router's markers on the design as it stands
proc route_markers {file} {
    detailed_route -check_only -output_drc $file
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes final_before_repair
set setup_slack [worst max]
set hold_slack [worst min]
set markers [route_markers $::env(RESULTS)/10_final_drc_before.rpt]
puts "final: setup $setup_slack, hold $hold_slack, $markers router markers before repair"

# Repair what fails or comes near, on the routed design
# Sign-off's slow corner has 12% more capacitance than this nominal extraction, and metal fill adds up to about 10%
# more on long nets, which the extraction cannot see. Repair therefore takes the wires of the nets near the target at
# 20% more capacitance, and keeps 2% of the period for fill on top of 0.05 ns of slack, with 15% of the load and slew
# limits in hand. Fillers are taken out first, so that repair cells find room, and put back after; the touched nets
# are routed anew.
set margin 0.05
set wire_share 0.02
# The scan enable's tree keeps its sizes: the repair took drivers on wires of 0.3 pF down to size 1 and 2, since
# shift has 10 ns of setup slack, and the fill then took 0.56 ns of it (layout r33).
remove_fillers
pad_delay_cells
keep_scan_enable { repair_routed $margin $::env(RCX_RULES) $wire_share }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $::env(RESULTS)/10_final_drc_eco.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Mend markers that the router left on signal wires
if {$markers > 0} {
    puts "final: [mend_route_markers] markers left after mending"
}

# Join every supply pin, fillers and diodes included
global_connect
check_placement
check_antennas -report_file $::env(RESULTS)/10_final_antenna.rpt
set markers [route_markers $::env(RESULTS)/10_final_drc.rpt]
puts "final: $markers router markers"

# Write the database, its DEF and the netlist without the physical-only cells
save_stage 10_final
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
                             sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2
                             sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS)/10_final.v

# Extract, write the parasitics and report the final timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/10_final.spef
read_spef $::env(RESULTS)/10_final.spef
report_scenes final
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay max -digits 3 >> $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/10_final_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/10_final_hold.rpt

# List the nets that metal fill must keep clear of: every clock net, and each net with less setup slack than fill
# could take from it
set keepout_slack 1.0
set stream [open $::env(RESULTS)/10_final_fill_keepout.txt w]
set counts [dict create SIGNAL 0 CLOCK 0]
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {$type eq "SIGNAL"} {
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} {
            error "final: no timing pin for the driver of [$net getName]"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $keepout_slack} continue
    }
    puts $stream [$net getName]
    dict incr counts $type
}
close $stream
puts "final: fill keeps clear of [dict get $counts CLOCK] clock nets and [dict get $counts SIGNAL] nets under\
      $keepout_slack ns of setup slack"

# Report the test-mode tree's slowest edge with the case lifted, which the slew report above cannot see
# This comes last, since the timing without the case is no mode's.
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
}
set_mode [lindex $::env(FLOW_MODES) 0]
set slowest 0.0
foreach name [buffer_tree_cells u_pad_test_mode] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set output [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]
    set slowest [expr {max($slowest, [get_property [get_pins $name/$output] slew_max])}]
}
puts [format "final: the test-mode tree's slowest edge %.3f ns at the nominal extraction" $slowest]
