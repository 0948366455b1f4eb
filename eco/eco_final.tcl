# Release 1.2's ECO, last stage: timing of the edited layout, repairs on the touched paths, and the sign-off views
#
# The ECO's edit stage leaves its routed database. This stage reads it with the patched constraints, which now find
# the new register's pins, times every mode at both corners on extracted wires, and repairs only the paths that the
# ECO touched: those through a new cell or a changed pin, and those of the registers on the clock leaves that gained
# a flip-flop. It then writes the database, the netlist, the parasitics and the fill keep-out list from its own timing.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_eco_route.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set report [open $::env(RESULTS)/eco_timing.txt w]
source $::env(ECO_DIR)/eco_procs.tcl

# Worst slack of a kind, over every scene
proc worst {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 4 }
    if {![regexp {(-?[0-9.]+)} $text -> slack]} {
        error "eco: no worst $kind slack in '$text'"
    }
    return $slack
}

# The touched paths' endpoints: the input pins of the ECO's cells and of the registers whose pins it moved, and
# every register on a clock leaf that gained a new flip-flop
set changes [open $::env(RESULTS)/eco_changes.txt]
set change_text [read $changes]
close $changes
set touched_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match {u_core.u_regs.min_count*} $name]} {
        dict set touched_insts $name $inst
    }
}
set eco_count [dict size $touched_insts]
foreach {- name} [regexp -all -inline -line {^reconnect: (\S+)/\S+ from} $change_text] {
    dict set touched_insts $name [$block findInst $name]
}
set leaves {}
foreach {- net} [regexp -all -inline -line {^flip-flop: \S+ on clock leaf (\S+)$} $change_text] {
    lappend leaves $net
}
foreach net [lsort -unique $leaves] {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            dict set touched_insts [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
if {$eco_count == 0 || [llength $leaves] == 0} {
    error "eco: the edit stage's record names no new cell or no clock leaf"
}
note "touched: $eco_count new cells, [expr {[dict size $touched_insts] - $eco_count}] changed or neighbouring\
      cells on [llength [lsort -unique $leaves]] clock leaves"

# The data inputs of the touched cells that timing checks
set endpoints {}
foreach inst [dict values $touched_insts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} { lappend endpoints $pin }
    }
}

# Worst slack of a kind over the touched pins, over every scene, and the pin that has it
proc touched_worst {kind} {
    set worst ""
    foreach pin $::endpoints {
        set slack [get_property $pin slack_$kind]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
    }
    return $worst
}

proc report_touched {stage} {
    lassign [touched_worst max] setup setup_pin
    lassign [touched_worst min] hold hold_pin
    note [format "%s: touched paths: setup %.4f ns at %s, hold %.4f ns at %s" $stage $setup $setup_pin $hold $hold_pin]
    note [format "%s: whole design: setup %s ns, hold %s ns" $stage [worst max] [worst min]]
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes eco_routed
report_touched routed

# Repair hold on the touched paths: a delay cell in front of each touched register input under the margin, then route
# the changed nets again and time anew. The margin keeps the touched paths above the worst hold slack of release 1.1
# at this extraction, 0.089 ns, so that none of them becomes the layout's worst.
set hold_margin 0.1
set delay_cell sg13g2_dlygate4sd1_1
for {set round 1} {$round <= 3} {incr round} {
    set low {}
    foreach pin $endpoints {
        set name [get_full_name $pin]
        if {![regexp {/(D|SCD)$} $name]} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold_margin} {
            lappend low [list $name $slack]
        }
    }
    if {![llength $low]} break
    note "hold round $round: [llength $low] touched register inputs under $hold_margin ns"
    begin_edits
    index_fillers
    set first [llength $eco_cells]
    foreach entry $low {
        lassign $entry name slack
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set inst [$block findInst $inst_name]
        set index [llength $eco_cells]
        set delayed [add_net eco_net_hold_$index]
        add_cell $delay_cell eco_hold_$index [list A [pin_net $inst $pin_name] X $delayed] [list $inst]
        reconnect $inst $pin_name $delayed
        note [format "hold round %d: eco_hold_%d in front of %s, hold slack %.4f ns" $round $index $name $slack]
    }
    foreach entry [lrange $eco_cells $first end] {
        place_cell {*}$entry
    }
    route_touched eco_hold_$round
    set touched_nets [dict create]
    foreach entry [lrange $eco_cells $first end] {
        set inst [lindex $entry 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne ""} { lappend endpoints $pin }
            }
        }
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_touched "hold round $round"
}

# A miss that the repairs left stops the stage
set setup [worst max]
set hold [worst min]
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    error "eco: the edited layout misses timing (setup $setup ns, hold $hold ns)"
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
    error "eco: the router left $markers markers"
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
report_touched final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay max -digits 3 >> $::env(RESULTS)/10_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/10_final_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/10_final_hold.rpt

# The nets that metal fill must keep clear of, from this layout's timing, as release 1.1's final stage lists them:
# every clock net, and each net with less setup slack than fill could take from it
set keepout_slack 1.0
set stream [open $::env(RESULTS)/10_final_fill_keepout.txt w]
set counts [dict create SIGNAL 0 CLOCK 0]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {$type eq "SIGNAL"} {
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} {
            error "eco: no timing pin for the driver of [$net getName]"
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
