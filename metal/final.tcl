# Release 1.4 final stage
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_metal_splice.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set report [open $::env(RESULTS)/metal_final.txt w]
source $::env(METAL_DIR)/procs.tcl

# Read the changed nets from the first stage's record
set changed {}
set stream [open $::env(RESULTS)/metal_change.txt]
while {[gets $stream line] >= 0} {
    if {[regexp {^changed net: (\S+)$} $line -> name]} { lappend changed $name }
}
close $stream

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
    error "metal: the router finds $markers markers on the layout"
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
        error "metal: no worst $kind slack in '$text'"
    }
    return $slack
}
note "timing: worst setup [worst max] ns, worst hold [worst min] ns"

# Check the changed endpoints against the trial's floor: each gate's enable and each event_valid D pin
set floor 0.1
index_registers
foreach lane {0 1} {
    foreach pin [list u_core.u_lane$lane.u_decision.u_event_gate.u_cell/GATE \
                     "[[register u_core.u_lane$lane.u_decision.event_valid] getName]/D"] {
        foreach {kind delay} {setup max hold min} {
            set worst ""
            foreach path [sta::find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 10 \
                              -endpoint_path_count 1] {
                set slack [expr {[$path slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "metal: no $kind path to $pin" }
            note [format "endpoint: %s %s slack %.3f ns" $pin $kind $worst]
            if {$kind eq "setup" && $worst < $floor} {
                error "metal: $pin has [format %.3f $worst] ns of setup slack, under the trial's floor of $floor ns"
            }
            if {$worst < 0} { error "metal: $pin misses $kind by [format %.3f [expr {-$worst}]] ns" }
        }
    }
}

# Check slew, capacitance and fanout on the changed nets, the only ones that the stage may mend
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set faults 0
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string first $pin $violators] >= 0} {
            note "limits: $pin on $name misses a slew, capacitance or fanout limit"
            incr faults
        }
    }
    note [format "changed net: %s %.4f pF" $name [get_property [get_nets $name] capacitance]]
}
if {$faults} {
    error "metal: $faults pins of the changed nets miss a limit"
}

# The nets that metal fill must keep clear of: release 1.3's list, and each changed net that release 1.2's rule lists
# (a clock net, or a net with less setup slack than fill could take from it). Release 1.3's list is kept as it is,
# although some nets on the changed paths now have less than the rule's slack, so that the fill is redrawn only beside
# the new wiring; the timing check with fill judges those nets on release 1.3's fill.
set keepout_slack 1.0
set stream [open $::env(METAL_KEEPOUT_BASE)]
set keepout [split [string trim [read $stream]] \n]
close $stream
set added 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getName] in $keepout || [string match spare_*_tie_* $name]} continue
    set driver [$net getFirstOutput]
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
        error "metal: no timing pin for the driver of $name"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $keepout_slack} continue
    lappend keepout $name
    incr added
}
set missing 0
foreach name $keepout {
    if {[$block findNet $name] eq "NULL"} { incr missing }
}
if {$missing} {
    error "metal: $missing nets of release 1.3's fill keep-out list are not in the database"
}
set stream [open $::env(RESULTS)/10_final_fill_keepout.txt w]
puts $stream [join $keepout \n]
close $stream
note "fill keeps clear of release 1.3's [expr {[llength $keepout] - $added}] nets and $added changed nets under\
      $keepout_slack ns of setup slack"

# Count the nets that the rule would list now, for the record
set listed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match spare_*_tie_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $keepout_slack && [$net getName] ni $keepout} {
        note "keep-out: [$net getName] now has [format %.3f $slack] ns of setup slack and keeps release 1.3's fill"
        incr listed
    }
}
note "keep-out: $listed nets now under $keepout_slack ns keep release 1.3's fill"
close $report
