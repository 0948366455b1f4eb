# Release 1.4 procedures
source [file join [file dirname [file normalize [info script]]] .. spares procs.tcl]

# The changed nets' layers, the lowest that meet timing: on Metal2 to Metal5 lane 0's enable had 25 ps more setup
# slack (0.857 against 0.832 ns), and on Metal2 and Metal3 no via or metal above Via2 changes
set signal_layers Metal2-Metal3

proc note {text} {
    puts "metal: $text"
    puts $::report $text
}

# Spares of a kind from the spare report's table: name, group, origin in database units and tie net
proc report_spares {path master} {
    set stream [open $path]
    set found {}
    set table 0
    while {[gets $stream line] >= 0} {
        if {$line eq "Spares"} { set table 1 }
        if {!$table} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 7 || [lindex $words 1] ne $master} continue
        lassign $words name - group x y - tie
        lappend found [list $name $group [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $tie]
    }
    close $stream
    if {![llength $found]} {
        error "metal: the spare report $path lists no $master"
    }
    return $found
}

# One lane's change, found by query: the event-register clock gate and its enable, the send net at the event_valid
# register's D pin ahead of any delay or buffer cell, and the usable spare buffer nearest to the send net's driver
proc find_lane {lane spares taken} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match "u_core.u_lane$lane.u_decision.u_event_gate.*" [$inst getName]] &&
            [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        error "metal: lane $lane has [llength $gates] event-register clock gates, not one"
    }
    set gate [lindex $gates 0]
    set enable [pin_net $gate GATE]
    set send [logic_net [pin_net [register u_core.u_lane$lane.u_decision.event_valid] D]]
    set driver [[$send getFirstOutput] getInst]
    lassign [origin $driver] dx dy

    # Take the nearest spare whose input is still on its tie net and whose output is open
    set best ""
    foreach spare $spares {
        lassign $spare name group x y tie
        if {$name in $taken} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "metal: the spare report names $name, which is not in the database"
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getName] ne $tie || [[$inst findITerm X] getNet] ne "NULL"} continue
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $group $tie]
        }
    }
    if {$best eq ""} {
        error "metal: no usable spare buffer for lane $lane"
    }
    lassign $best distance spare group tie
    lassign [origin $gate] gx gy
    note [format "lane %d: gate %s on %s, send net %s from %s, spare %s (%s) %.1f um from the driver and %.1f um from\
        the gate" $lane [$gate getName] [$enable getName] [$send getName] [$driver getName] [$spare getName] $group \
        [expr {$distance / double($::dbu)}] [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($::dbu)}]]
    return [dict create lane $lane gate $gate enable $enable send $send driver $driver spare $spare group $group \
        tie [$::block findNet $tie]]
}

# Make one lane's change: the spare buffer takes the send net at its input and drives the gate's enable on a new net
proc change_lane {change} {
    set lane [dict get $change lane]
    set net [add_net metal_lane${lane}_event_enable]
    reconnect [dict get $change spare] A [dict get $change send]
    [[dict get $change spare] findITerm X] connect $net
    touch $net
    reconnect [dict get $change gate] GATE $net
    return $net
}
