# Hold repair cells: what each one serves
source [file join [file dirname [info script]] load_layout.tcl]
set block [ord::get_db_block]

# Read the extracted parasitics and the mode's constraints
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /
# Source the constraints, as sign-off does: this openroad's read_sdc stops at a comment line of func.sdc
# ("invalid command name first").
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
puts "hold_cells: $::env(HOLD_MODE) mode read"

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Sink pins below a cell, through buffers and delay cells
proc sinks_of {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                lappend found "port:[$bterm getName]"
            }
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set next [$other getInst]
                set master [[$next getMaster] getName]
                if {[is_buffer $master] && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                } elseif {![is_buffer $master]} {
                    set kind [expr {[[$next getMaster] isBlock] ? "macro" : "cell"}]
                    lappend found "$kind:[$next getName]/[[$other getMTerm] getName]"
                }
            }
        }
    }
    return $found
}

# Clock pin of a register or macro
proc clock_iterm {inst} {
    foreach name {CLK A_CLK GATE} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Tree that clocks a register: the gate, multiplexer, named root or port above its buffers
proc tree_of {inst} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL"} { return "none" }
    set net [$iterm getNet]
    for {set step 0} {$step < 200} {incr step} {
        if {$net eq "NULL"} { return "unconnected" }
        foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} { return "undriven" }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {[regexp {^clock_(hub|core_root|link_west|link_east|event_trunk)$} $name]} { return $name }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return $name }
        set net [[$driver findITerm A] getNet]
    }
    return "loop"
}

proc pin_arrival {inst side} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL"} { return "" }
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_${side}_rise]
    return [format %.4f $value]
}

# Worst hold path through each hold cell
set out [open $::env(HOLD_OUT) w]
puts $out [join {cell master sinks start end slack launch_clock capture_clock launch_tree capture_tree launch_early capture_late} \t]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set master [[$inst getMaster] getName]
    set sinks [join [sinks_of $inst] " "]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set pin [get_pins "$name/[[$output getMTerm] getName]"]
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {![llength $ends]} {
        puts $out [join [list $name $master $sinks - - - - - - - - -] \t]
    } else {
        set end [lindex $ends 0]
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set row [list $name $master $sinks [get_full_name $start] [get_full_name $finish] \
                     [format %.4f [get_property $end slack]] \
                     [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
        set launch_tree -
        set capture_tree -
        set launch_early -
        set capture_late -
        if {![$start is_top_level_port]} {
            set from [sta::sta_to_db_inst [$start instance]]
            set launch_tree [tree_of $from]
            set launch_early [pin_arrival $from min]
        } else {
            set launch_tree "port:[get_full_name $start]"
        }
        if {![$finish is_top_level_port]} {
            set to [sta::sta_to_db_inst [$finish instance]]
            set capture_tree [tree_of $to]
            set capture_late [pin_arrival $to max]
        }
        lappend row $launch_tree $capture_tree $launch_early $capture_late
        puts $out [join $row \t]
    }
    incr count
    if {$count % 500 == 0} { puts "hold_cells: $count cells" }
}
close $out
puts "hold_cells: $count hold cells written to $::env(HOLD_OUT)"

# Mean clock arrival of each tree's registers and macros
set arrivals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]])} continue
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
    dict lappend arrivals [tree_of $inst] [list $early $late]
}
set out [open $::env(HOLD_OUT).trees w]
puts $out [join {tree sinks early_mean late_mean late_min late_max} \t]
dict for {tree values} $arrivals {
    set early [lmap value $values { lindex $value 0 }]
    set late [lmap value $values { lindex $value 1 }]
    puts $out [join [list $tree [llength $values] [format %.4f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]] \
                         [format %.4f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] \
                         [format %.4f [tcl::mathfunc::min {*}$late]] [format %.4f [tcl::mathfunc::max {*}$late]]] \t]
}
close $out
puts "hold_cells: [dict size $arrivals] trees written to $::env(HOLD_OUT).trees"
