# Timing exception coverage
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] load_layout.tcl]

# Record exceptions and port delays as the SDC sets them
set ::exceptions {}
set ::input_clocks [dict create]
set ::output_clocks [dict create]
set ::faults 0

proc fault {text} {
    puts "exception_report: FAIL $::mode: $text"
    incr ::faults
}

# Find the SDC line that issued the command
proc sdc_location {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
            set path [dict get $frame file]
            set root [pwd]/
            if {[string first $root $path] == 0} {
                set path [string range $path [string length $root] end]
            }
            return $path:[dict get $frame line]
        }
    }
    return ""
}

proc record {command arguments} {
    set location [sdc_location]
    switch $command {
        set_input_delay - set_output_delay {
            set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
            set clock_name [expr {[object_kind $clock] eq "Clock" ? [get_name $clock] : $clock}]
            set table [expr {$command eq "set_input_delay" ? "::input_clocks" : "::output_clocks"}]
            foreach object [lindex $arguments end] {
                dict lappend $table [get_full_name $object] $clock_name
            }
            return
        }
    }
    if {$location eq ""} {
        fault "$command $arguments was issued from no SDC line"
    }
    lappend ::exceptions [list $command $arguments $location]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_clock_groups
                 set_disable_timing set_input_delay set_output_delay} {
    rename ::sta::$command ::sta::plain_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        ::record COMMAND $args
        uplevel 1 ::sta::plain_COMMAND $args
    }]
    namespace eval :: [list catch [list namespace import -force ::sta::$command]]
}

# Check each pattern that an SDC line looks up, since a list in which one pattern matches nothing still
# returns the others
proc check_patterns {command arguments} {
    set location [sdc_location]
    if {$location eq "" || "-quiet" in $arguments || "-of_objects" in $arguments} return
    set patterns [lindex $arguments end]
    if {[string match -* $patterns]} return
    set flags [lrange $arguments 0 end-1]
    foreach pattern $patterns {
        if {![llength [::sta::plain_$command -quiet {*}$flags [list $pattern]]]} {
            fault "$location: $command finds nothing for $pattern"
        }
    }
}

foreach command {get_pins get_cells get_ports get_clocks} {
    rename ::sta::$command ::sta::plain_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        ::check_patterns COMMAND $args
        uplevel 1 ::sta::plain_COMMAND $args
    }]
    namespace eval :: [list catch [list namespace import -force ::sta::$command]]
}

# Object handles by kind
proc object_kind {object} {
    if {[regexp {_p_(\w+)$} $object -> kind]} { return $kind }
    return ""
}

proc full_names {objects} {
    lmap object $objects { get_full_name $object }
}

# Split an exception's arguments into its flags and object lists
proc parse_exception {arguments} {
    set parsed [dict create from {} to {} through {} flags {} value ""]
    set empty {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
                set objects [lindex $arguments [incr index]]
                if {![llength $objects]} { lappend empty $word }
                dict lappend parsed [string map {-rise_ "" -fall_ "" - ""} $word] {*}$objects
            }
            -through - -rise_through - -fall_through {
                set objects [lindex $arguments [incr index]]
                if {![llength $objects]} { lappend empty $word }
                dict lappend parsed through $objects
            }
            -comment {
                incr index
            }
            default {
                if {[string match -* $word]} {
                    dict lappend parsed flags $word
                } else {
                    dict set parsed value $word
                }
            }
        }
    }
    dict set parsed empty $empty
    return $parsed
}

# Clocks that reach an instance's clock pins
proc instance_clocks {instance} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input"} continue
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    return [lsort -unique $clocks]
}

# Clocks of a startpoint or an endpoint; ports take the clocks of their delays
proc pin_clocks {pin table} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        if {[dict exists [set $table] $name]} { return [lsort -unique [dict get [set $table] $name]] }
        return {}
    }
    return [instance_clocks [get_cells -of_objects $pin]]
}

proc pin_instance {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Pins that a fanout search starts from: ports and pins as given, instances at their outputs
proc source_pins {objects} {
    set pins {}
    foreach object $objects {
        switch [object_kind $object] {
            Pin - Port { lappend pins $object }
            Instance { lappend pins {*}[get_pins -of_objects $object -filter "direction == output"] }
            default { return -code error "unsupported -from object [get_name $object]" }
        }
    }
    return $pins
}

proc name_set {names} {
    set found [dict create]
    foreach name $names { dict set found $name 1 }
    return $found
}

# Endpoints that an exception covers, each with the clock pairs of its paths
proc exception_cover {parsed} {
    set from [dict get $parsed from]
    set to [dict get $parsed to]
    set through [dict get $parsed through]

    # Candidate endpoints
    if {[llength $from]} {
        set candidates [get_fanout -from [source_pins $from] -flat -endpoints_only -trace_arcs enabled]
    } else {
        set candidates {}
        foreach object $to {
            switch [object_kind $object] {
                Pin - Port { lappend candidates $object }
                default { return -code error "a -to [object_kind $object] needs a -from" }
            }
        }
    }

    # Narrow by -through, then by -to
    set through_starts {}
    foreach group $through {
        set reached [name_set [full_names [get_fanout -from $group -flat -endpoints_only -trace_arcs enabled]]]
        set candidates [lmap pin $candidates {
            if {[dict exists $reached [get_full_name $pin]]} { set pin } else continue
        }]
        set starts [get_fanin -to $group -flat -startpoints_only -trace_arcs enabled]
        lappend through_starts [name_set [full_names $starts]]
    }
    if {[llength $to]} {
        set to_pins [dict create]
        set to_instances [dict create]
        set to_clocks [dict create]
        foreach object $to {
            switch [object_kind $object] {
                Pin - Port { dict set to_pins [get_full_name $object] 1 }
                Instance { dict set to_instances [get_full_name $object] 1 }
                Clock { dict set to_clocks [get_name $object] 1 }
            }
        }
        set kept {}
        foreach pin $candidates {
            set name [get_full_name $pin]
            if {[dict exists $to_pins $name] || [dict exists $to_instances [pin_instance $pin]]} {
                lappend kept $pin
                continue
            }
            foreach clock [pin_clocks $pin ::output_clocks] {
                if {[dict exists $to_clocks $clock]} {
                    lappend kept $pin
                    break
                }
            }
        }
        set candidates $kept
    }

    # Startpoints of each endpoint's paths that the exception names
    set from_names [name_set [concat [full_names $from] [lmap object $from { get_name $object }]]]
    set cover {}
    foreach pin $candidates {
        set pairs {}
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if {[llength $from] && ![dict exists $from_names $start_name]
                && ![dict exists $from_names [pin_instance $start]]} continue
            set passes 1
            foreach starts $through_starts {
                if {![dict exists $starts $start_name]} { set passes 0 }
            }
            if {!$passes} continue
            set start_clocks [pin_clocks $start ::input_clocks]
            if {![llength $start_clocks]} { set start_clocks {unclocked} }
            set end_clocks [pin_clocks $pin ::output_clocks]
            if {![llength $end_clocks]} { set end_clocks {unclocked} }
            foreach start_clock $start_clocks {
                foreach end_clock $end_clocks {
                    lappend pairs "$start_clock>$end_clock"
                }
            }
        }
        if {[llength $pairs]} {
            lappend cover [list [get_full_name $pin] [lsort -unique $pairs]]
        }
    }
    return $cover
}

# A scan data pin is never sampled while the scan enable of its flip-flop is held at 0
proc scan_enable_held {pin_name} {
    if {![string match */SCD $pin_name]} { return 0 }
    set enable [get_pins -quiet [string range $pin_name 0 end-3]SCE]
    if {![llength $enable]} { return 0 }
    return [expr {[sta::pin_sim_logic_value $enable] eq "0"}]
}

# Read the mode's constraints with Tcl's source, which keeps each command's file and line
foreach sdc $::env(CHECK_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Count the endpoints under each exception, and list them beside the counts
set inside_one_clock {}
set out [open $::env(CHECK_OUT) w]
set listing [open [file rootname $::env(CHECK_OUT)].endpoints w]
puts $out [join {mode location command flags endpoints same_clock_endpoints scan_enable_held clock_pairs} \t]
foreach exception $::exceptions {
    lassign $exception command arguments location
    set parsed [parse_exception $arguments]
    foreach flag [dict get $parsed empty] {
        fault "$location: $command $flag names no object"
    }
    if {$command eq "set_case_analysis"} {
        # Case analysis: endpoints and pins in the held pin's fanout that take a constant
        set value [lindex $arguments 0]
        set held 0
        set endpoints 0
        foreach object [lindex $arguments 1] {
            set cone [get_fanout -from $object -flat -trace_arcs all]
            foreach pin $cone {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held }
            }
            foreach pin [get_fanout -from $object -flat -endpoints_only -trace_arcs all] {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr endpoints }
            }
        }
        if {![llength [lindex $arguments 1]]} {
            fault "$location: set_case_analysis names no object"
        }
        puts $out [join [list $mode $location $command "value $value, $held pins held" $endpoints 0 - -] \t]
        puts "exception_report: $mode $location $command $value: $endpoints endpoints and $held pins held"
        continue
    }
    if {$command in {set_clock_groups set_disable_timing}} {
        puts $out [join [list $mode $location $command [join $arguments " "] - - - -] \t]
        puts "exception_report: $mode $location $command: not counted by endpoint"
        continue
    }
    if {[catch {exception_cover $parsed} cover]} {
        fault "$location: $command: $cover"
        continue
    }
    set same 0
    set held 0
    set pair_counts [dict create]
    foreach entry $cover {
        lassign $entry pin pairs
        puts $listing [join [list $location $pin [join $pairs " "]] \t]
        set inside 0
        foreach pair $pairs {
            dict incr pair_counts $pair
            lassign [split $pair >] start end
            if {$start eq $end && $start ne "unclocked"} { set inside 1 }
        }
        if {$inside} {
            incr same
            if {[scan_enable_held $pin]} { incr held }
        }
    }
    set pair_text [join [lmap {pair count} $pair_counts { list "$pair $count" }] ", "]
    set flags [join [concat [dict get $parsed flags] [dict get $parsed value]] " "]
    puts $out [join [list $mode $location $command $flags [llength $cover] $same $held $pair_text] \t]
    puts [format "exception_report: %s %s %s %s: %d endpoints, %d inside one clock%s (%s)" $mode $location $command \
              $flags [llength $cover] $same [expr {$same ? ", $held with the scan enable held at 0" : ""}] $pair_text]
    if {![llength $cover]} {
        fault "$location: $command covers no endpoint"
    }
    if {$same} {
        set proof [expr {$held == $same ? "scan enable held at 0 on all $same" : "no proof here, $same endpoints"}]
        lappend inside_one_clock "$location ($proof)"
    }
}
close $out
close $listing
puts "exception_report: $mode: [llength $inside_one_clock] exceptions cover paths inside one clock:\
      [expr {[llength $inside_one_clock] ? [join $inside_one_clock ", "] : "none"}]"
puts "exception_report: $mode: [llength $::exceptions] exceptions"
if {$::faults} {
    puts "exception_report: FAIL $mode: $::faults faults"
    exit 1
}
