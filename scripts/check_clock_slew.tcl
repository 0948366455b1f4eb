# Clock tree slew against the SDC's clock-path limit
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source [file join [file dirname [info script]] load_layout.tcl]

# Record every clock-path limit that the SDC sets, then let the timer take it too
set ::clock_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
    if {"-clock_path" in $args} {
        lassign [lsearch -all -inline -not -regexp $args {^-}] value objects
        set clocks {}
        foreach object $objects {
            if {[catch {get_name $object} name]} {
                lappend clocks {*}[lmap clock [get_clocks -quiet $object] { get_name $clock }]
            } else {
                lappend clocks $name
            }
        }
        if {![llength $clocks]} {
            error "set_max_transition -clock_path names no clock: $args"
        }
        foreach clock $clocks {
            lappend ::clock_limits $clock $value
        }
    }
    uplevel 1 [list ::sta::sdc_set_max_transition {*}$args]
}
namespace eval :: { catch {namespace import -force ::sta::set_max_transition} }
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
source [file join [file dirname [info script]] load_parasitics.tcl]
set_propagated_clock [all_clocks]

# Take the tightest limit of each clock
set limits [dict create]
foreach {clock value} $::clock_limits {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
    }
}

# Every clock of the mode must have a limit
set failures 0
foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
        puts "check_clock_slew: FAIL $mode $corner [get_name $clock]: the SDC sets no clock-path limit"
        incr failures
    }
}
if {![dict size $limits]} {
    puts "check_clock_slew: FAIL $mode $corner: the SDC sets no clock-path limit in this mode"
    exit 1
}

# Name the kind of cell that a clock pin sits on
proc pin_kind {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set direction [get_property $pin direction]
    switch -glob $master {
        sg13g2_IOPad* { set kind pad }
        sg13g2_buf_* - sg13g2_inv_* { set kind buffer }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set kind gate }
        sg13g2_mux* { set kind mux }
        sg13g2_sdf* - sg13g2_df* - sg13g2_dl* { set kind register }
        RM_IHPSG13_* { set kind macro }
        default { set kind logic }
    }
    return "$kind [expr {$direction eq "output" ? "output" : "input"}] $master"
}

# Leave out the ports and the pads' outer pins, whose slew the board's driver and load set
set outside [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] || [string match COVER* $type]} {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match COVER* $type] || $name in {pad padres}} {
                dict set outside "[$inst getName]/$name" 1
            }
        }
    }
}

# Read the slew at every pin on the clock nets
set report [open $::env(CHECK_OUT) w]
set clock_pins {}
foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
        puts "check_clock_slew: FAIL clock net [$db_net getName] is not in the timing graph"
        incr failures
        continue
    }
    lappend clock_pins {*}[sta::net_pins $net]
}
dict for {clock limit} $limits {
    set count 0
    set left_out 0
    set over 0
    set worst 0.0
    set worst_pin ""
    set kind_worst [dict create]
    foreach pin $clock_pins {
        set names [lmap each [get_property $pin clocks] { get_name $each }]
        if {$clock ni $names} continue
        if {[get_property $pin is_port] || [dict exists $outside [get_full_name $pin]]} {
            incr left_out
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "check_clock_slew: FAIL no slew at [get_full_name $pin]"
            incr failures
            continue
        }
        incr count
        set kind [pin_kind $pin]
        set group [join [lrange $kind 0 1] " "]
        if {![dict exists $kind_worst $group] || $slew > [lindex [dict get $kind_worst $group] 0]} {
            dict set kind_worst $group [list $slew [get_full_name $pin]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
            puts $report [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $mode $corner $clock [get_full_name $pin] \
                              $kind $slew $limit]
        }
    }
    if {!$count && $left_out} {
        puts "check_clock_slew: $mode $corner $clock: only ports and pad pins, nothing on the chip to judge"
        continue
    }
    if {!$count} {
        puts "check_clock_slew: FAIL $mode $corner $clock: no clock tree pin found"
        incr failures
        continue
    }
    puts [format "check_clock_slew: %s %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
              $mode $corner $clock $count $worst $worst_pin $limit $over]
    foreach group [lsort [dict keys $kind_worst]] {
        lassign [dict get $kind_worst $group] slew name
        puts [format "check_clock_slew: %s %s %s:   worst %s pin %.3f ns at %s" $mode $corner $clock $group $slew $name]
    }
    incr failures $over
}
close $report
if {$failures} {
    puts "check_clock_slew: FAIL $mode $corner: $failures pins"
    exit 1
}
