# Release 1.3's spare stage, last part: the tie wiring into the real database, checks, timing and the sign-off views
#
# The first part's database (spares placed and tied, tie nets unrouted) takes each tie net's wire from the scratch
# session's record; no other net is touched. The stage then checks the placement, the antenna rules and the router's
# rules on the whole layout, times every mode at both corners on extracted wires, and writes the database, the
# netlist, the parasitics and the fill keep-out list, as release 1.2's final stage does. It repairs nothing: the
# spares add no function, so a timing figure that moves shows a fault of the stage.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_spares_place.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set report [open $::env(RESULTS)/spares_final.txt w]
source $::env(SPARES_DIR)/procs.tcl

set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_tie_[0-9]+$} [$net getName]]} { lappend tie_nets $net }
}
set count [read_wires $::env(RESULTS)/10_spares_tie_wires.txt $tie_nets]
note "wiring: $count tie nets take their wires from the scratch session's record"
if {$count != [llength $tie_nets]} {
    error "spares: the record holds $count wires for [llength $tie_nets] tie nets"
}

# Check the placement and the wiring, join every supply pin, and count the router's markers
global_connect
check_placement
check_antennas -report_file $::env(RESULTS)/10_final_antenna.rpt
detailed_route -check_only -output_drc $::env(RESULTS)/10_final_drc.rpt
set stream [open $::env(RESULTS)/10_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
note "router markers: $markers"
if {$markers > 0} {
    error "spares: the router finds $markers markers on the layout"
}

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay max -digits 3 >> $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/10_final_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/10_final_hold.rpt

# Worst slack of a kind, over every scene
proc worst {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 4 }
    if {![regexp {(-?[0-9.]+)} $text -> slack]} {
        error "spares: no worst $kind slack in '$text'"
    }
    return $slack
}
note "timing: worst setup [worst max] ns, worst hold [worst min] ns"

# The nets that metal fill must keep clear of, from this layout's timing, by release 1.2's rule: every clock net, and
# each net with less setup slack than fill could take from it. Tie nets carry no timing and are not listed.
set keepout_slack 1.0
set stream [open $::env(RESULTS)/10_final_fill_keepout.txt w]
set counts [dict create SIGNAL 0 CLOCK 0]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {$type eq "SIGNAL"} {
        if {[string match spare_*_tie_* [$net getName]]} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} {
            error "spares: no timing pin for the driver of [$net getName]"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $keepout_slack} continue
    }
    puts $stream [$net getName]
    dict incr counts $type
}
close $stream
note "fill keeps clear of [dict get $counts CLOCK] clock nets and [dict get $counts SIGNAL] nets under\
      $keepout_slack ns of setup slack"
close $report
