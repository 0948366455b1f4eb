# Release 1.4 timing trial
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(METAL_START)
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $::env(METAL_TRIAL)
set report [open $::env(METAL_TRIAL)/trial.txt w]
source $::env(METAL_DIR)/procs.tcl
index_registers

# Worst slack at a pin in one scene, in ns, or "-" where no path ends there
proc slack_at {pin delay scene} {
    set worst ""
    foreach path [sta::find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene \
                      -group_path_count 10 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# Slack at each lane's gate enable and event_valid D pin, every mode at both corners
proc measure {changes stage} {
    foreach change $changes {
        set lane [dict get $change lane]
        set gate [[dict get $change gate] getName]
        set valid [[register u_core.u_lane$lane.u_decision.event_valid] getName]
        foreach mode $::env(FLOW_MODES) {
            note [format "%s lane %d %-5s  enable setup %7s (slow) %7s (fast)  hold %7s (slow) %7s (fast)  event_valid\
                setup %7s (slow)  hold %7s (fast)" $stage $lane $mode \
                [slack_at $gate/GATE max ${mode}_slow] [slack_at $gate/GATE max ${mode}_fast] \
                [slack_at $gate/GATE min ${mode}_slow] [slack_at $gate/GATE min ${mode}_fast] \
                [slack_at $valid/D max ${mode}_slow] [slack_at $valid/D min ${mode}_fast]]
        }
    }
}

# Find both lanes' change
set spares [report_spares $::env(SPARES_REPORT) sg13g2_buf_4]
set changes {}
set taken {}
foreach lane {0 1} {
    set change [find_lane $lane $spares $taken]
    lappend taken [[dict get $change spare] getName]
    lappend changes $change
}

# Extract the wiring and read it back, as the final stages do
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(METAL_TRIAL)/$name.spef
    read_spef $::env(METAL_TRIAL)/$name.spef
}

# Time release 1.3 as it stands
extract before
measure $changes before

# Connect and route the changed nets on the whole database
begin_edits
set new_nets {}
foreach change $changes {
    lappend new_nets [change_lane $change]
}
foreach net [dict values $::touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "trial: [dict size $::touched_nets] changed nets: [lsort [dict keys $::touched_nets]]"
set_routing_layers -signal $signal_layers
global_route -end_incremental
detailed_route -output_drc $::env(METAL_TRIAL)/route_drc.rpt
extract after
measure $changes after

# New nets' wire, capacitance and slew at the slow corner
foreach net $new_nets {
    set name [$net getName]
    set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set layers [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} { dict incr layers [[$shape getTechLayer] getName] }
    }
    note [format "trial: %s %.1f um of wire on %s, %.4f pF, slew %.4f ns at %s" $name \
        [expr {[[$net getWire] getLength] / double($::dbu)}] [lsort [dict keys $layers]] \
        [get_property [get_nets $name] capacitance] [get_property $pin slew_max] [get_full_name $pin]]
}

# Write the trial layout for the timing with fill and the list of changed nets
write_def $::env(METAL_TRIAL)/trial.def
set stream [open $::env(METAL_TRIAL)/changed_shapes.tsv w]
set shape [odb::dbShape]
foreach net [dict values $::touched_nets] {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        puts $stream [join [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax]] \t]
    }
}
close $stream
close $report
