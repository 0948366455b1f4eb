# Release 1.3's spare report: every spare, each group, and the leaves near each group that a metal-only change may use
#
# Reads the final database with the slow corner's Liberty, the functional constraints and the slow corner's
# parasitics of the hand-off views (the nominal extraction with 12% more capacitance), and writes a reStructuredText
# report. A clock leaf is listed only for the clock and clock gate of its own registers, and a reset net only for the
# reset root of its own registers; each is the nearest such net with a load to spare under the fanout limit of 8.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_final.odb
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
set_mode func
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
read_spef $::env(SPARES_SPEF)

set report [open $::env(SPARES_REPORT).log w]
source $::env(SPARES_DIR)/procs.tcl
set um $dbu
set cover [expr {$cover_um * $um}]
proc um {value} { return [format %.1f [expr {$value / double($::um)}]] }

# ---------------------------------------------------------------------------------------------------------------
# Groups and spares, by name

set groups [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_(.*)$} [$inst getName] -> group cell]} continue
    dict lappend groups $group $inst
    lappend spares $inst
}
if {![dict size $groups]} {
    error "spares: the database holds no spare"
}
set group_names [lsort [dict keys $groups]]
set group_data [dict create]
foreach name $group_names {
    set positions {}
    set outline ""
    foreach inst [dict get $groups $name] {
        lappend positions [origin $inst]
        set outline [box_union $outline [$inst getBBox]]
    }
    dict set group_data $name [dict create positions $positions box $outline]
}

proc nearest_group {x y} {
    set best ""
    foreach name $::group_names {
        lassign [dict get $::group_data $name box] x0 y0 x1 y1
        # The outline bounds the distance from below; only groups that may beat the best are measured
        set bound [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best ne "" && $bound >= [lindex $best 0]} continue
        set d [group_distance [dict get $::group_data $name] $x $y]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $name] }
    }
    return $best
}

# Coverage of the logic cells
set logic 0
set worst ""
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    incr logic
    lassign [origin $inst] x y
    set best [nearest_group $x $y]
    if {$worst eq "" || [lindex $best 0] > [lindex $worst 0]} { set worst [list [lindex $best 0] [$inst getName]] }
}
set gates {}
foreach lane {0 1} {
    set gate [$block findInst u_core.u_lane$lane.u_decision.u_event_gate.u_cell]
    if {$gate eq "NULL"} { error "spares: no event-register clock gate in lane $lane" }
    lassign [origin $gate] x y
    lappend gates [list $lane [$gate getName] {*}[nearest_group $x $y]]
}

# ---------------------------------------------------------------------------------------------------------------
# Registers, their clock sources and reset roots

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]
}

# The clock gate and root net above a clock leaf, through buffers and inverters
proc clock_source {net} {
    set gate -
    for {set step 0} {$step < 100} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *lgcp* $master] && $gate eq "-"} {
            set gate [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    return [list $gate [$net getName]]
}

# The root of a reset net, through buffers and inverters: the driving cell and pin
proc reset_root {net} {
    for {set step 0} {$step < 100} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [$inst getName] }
    }
    return [$net getName]
}

set clock_leaves [dict create]
set reset_leaves [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match *lgcp* [$master getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set leaf [$clk getNet]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    if {![llength $clocks]} continue
    lassign [clock_source $leaf] gate root
    set key [list [join $clocks ,] $gate]
    dict set clock_leaves $key [$leaf getName] $leaf
    set reset -
    set rb [$inst findITerm RESET_B]
    if {$rb ne "NULL" && [$rb getNet] ne "NULL"} {
        set net [$rb getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set reset [reset_root $net]
            dict set reset_leaves $reset [$net getName] $net
        }
    }
    lassign [origin $inst] x y
    lappend registers [list $x $y $key $reset]
}

# The nearest leaf with a load to spare of each set, from a group: {distance net}
proc nearest_leaf {group leaves} {
    set best ""
    dict for {name net} $leaves {
        if {[loads $net] >= $::max_fanout} continue
        foreach iterm [$net getITerms] {
            lassign [origin [$iterm getInst]] x y
            set d [group_distance [dict get $::group_data $group] $x $y]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
    }
    return $best
}

# The worst slew at a net's loads, at the slow corner
proc leaf_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# ---------------------------------------------------------------------------------------------------------------
# The report

set out [open $::env(SPARES_REPORT) w]
proc line {text} { puts $::out $text }
proc table {header rows} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap w $widths { string repeat = $w }] "  "]
    line $rule
    line [string trimright [join [lmap cell $header w $widths { format %-${w}s $cell }] "  "]]
    line $rule
    foreach row $rows {
        line [string trimright [join [lmap cell $row w $widths { format %-${w}s $cell }] "  "]]
    }
    line $rule
    line ""
}

set counts [dict create spare 0 tielo 0 tiehi 0 delay 0]
set tie_nets [dict create]
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
        dict incr counts tielo
        dict set tie_nets [[[$inst findITerm L_LO] getNet] getName] 1
    } elseif {$master eq "sg13g2_tiehi"} {
        dict incr counts tiehi
    } else {
        dict incr counts spare
        if {$master eq "sg13g2_dlygate4sd3_1"} { dict incr counts delay }
    }
}

line "Spare cells of release 1.3"
line "=========================="
line ""
line "Generated by ``make spares-handoff`` (``spares/report.tcl``) from the final database of the layout with spares"
line "(``build/spares/flow/10_final.odb``), with the slow corner's Liberty, the functional constraints and the slow"
line "corner's parasitics of the hand-off views. Do not edit: rebuild it and copy it here. Distances are Manhattan, in"
line "um, from a cell's origin to the nearest cell of a group; places are cell origins in um."
line ""
line "Figures"
line "-------"
line ""
table {Figure Value} [list \
    [list "Groups" [llength $group_names]] \
    [list "Spare cells (tie cells not counted)" [dict get $counts spare]] \
    [list "Of them, delay cells (sg13g2_dlygate4sd3_1)" [dict get $counts delay]] \
    [list "Tie-low cells and tie nets" "[dict get $counts tielo] and [dict size $tie_nets]"] \
    [list "Tie-high cells (unconnected)" [dict get $counts tiehi]] \
    [list "Logic cells (core cells without fillers, diodes, tie cells and spares)" $logic] \
    [list "Spare cells as a share of the logic cells" [format %.2f%% [expr {100.0 * [dict get $counts spare] / $logic}]]] \
    [list "Worst distance from a logic cell to a group" "[um [lindex $worst 0]] ([lindex $worst 1])"] \
    {*}[lmap gate $gates { list "Lane [lindex $gate 0]'s event-register clock gate to a group" \
        "[um [lindex $gate 2]] ([lindex $gate 3])" }]]

line "Groups"
line "------"
line ""
line "The outline is the box around the group's cells; a group spreads where its channel has few clear sites."
line ""
set rows {}
foreach name $group_names {
    lassign [dict get $group_data $name box] x0 y0 x1 y1
    set n 0
    set lows 0
    set delays 0
    foreach inst [dict get $groups $name] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} { incr lows } elseif {$master ne "sg13g2_tiehi"} { incr n }
        if {$master eq "sg13g2_dlygate4sd3_1"} { incr delays }
    }
    lappend rows [list $name "([um $x0], [um $y0])" "([um $x1], [um $y1])" "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]" \
        $n $delays $lows]
}
table {Group {Lower left} {Upper right} {Spread} Spares {Delay cells} Tie-low} $rows

line "Clock, clock gate and reset leaves near each group"
line "--------------------------------------------------"
line ""
line "For each group, every clock source (clocks, and the clock gate or - for none) and every reset root that has"
line "registers within [um $cover] um of the group, with the nearest net of that source with fewer than $max_fanout loads:"
line "its loads, its distance from the group, and for a clock leaf the worst slew at its loads at the slow corner"
line "(limit 0.225 ns). A spare flip-flop takes its clock and reset from these nets, never from another source's."
line ""
set rows {}
foreach name $group_names {
    set near_clocks [dict create]
    set near_resets [dict create]
    foreach register $registers {
        lassign $register x y key reset
        if {[group_distance [dict get $group_data $name] $x $y] > $cover} continue
        dict set near_clocks $key 1
        if {$reset ne "-"} { dict set near_resets $reset 1 }
    }
    foreach key [lsort [dict keys $near_clocks]] {
        lassign $key clocks gate
        set best [nearest_leaf $name [dict get $clock_leaves $key]]
        if {$best eq ""} {
            lappend rows [list $name clock "$clocks, gate $gate" "(none with a load to spare)" - - -]
            continue
        }
        lassign $best d net
        lappend rows [list $name clock "$clocks, gate $gate" [$net getName] [loads $net] [um $d] \
            [format %.3f [leaf_slew $net]]]
    }
    foreach reset [lsort [dict keys $near_resets]] {
        set best [nearest_leaf $name [dict get $reset_leaves $reset]]
        if {$best eq ""} {
            lappend rows [list $name reset $reset "(none with a load to spare)" - - -]
            continue
        }
        lassign $best d net
        lappend rows [list $name reset $reset [$net getName] [loads $net] [um $d] -]
    }
}
table {Group Kind Source {Nearest net with a load to spare} Loads Distance {Slew (ns)}} $rows

line "Spares"
line "------"
line ""
line "Every spare and tie cell. Every input of a spare is on the tie net given; outputs are open."
line ""
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
    lassign [origin $inst] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    set nets [lsort -unique $nets]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $group [um $x] [um $y] [$inst getOrient] \
        [expr {[llength $nets] ? [join $nets ", "] : "-"}]]
}
table {Name Cell Group X Y Orientation {Tie net}} $rows
close $out
note "report: [llength $group_names] groups, [dict get $counts spare] spares, written to $::env(SPARES_REPORT)"
close $report
