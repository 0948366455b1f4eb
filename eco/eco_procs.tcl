# Procedures of release 1.2's ECO stages: queries, edits, placement in free sites and routing of the touched nets
#
# Each stage sources this file after reading its database and opening its record as ::report.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_cells {}
set eco_nets {}
set touched_nets [dict create]
set fillers_removed 0
set filler_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Write a line to the log and to the stage's record
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# ---------------------------------------------------------------------------------------------------------------
# Queries

# Registers by the name that synthesis gave them, without the escapes and the cell-type suffix ("name$_DFFE_PN0P_")
proc index_registers {} {
    set ::registers [dict create]
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set cut [string first {$_} $name]
        if {$cut < 0} continue
        dict set ::registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
    note "start: [dict size $::registers] scan registers in [$::block getName]"
}

# A name as the database writes bus bits, with escaped brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_q {name} { return [pin_net [register $name] Q] }

# The net of a register's D pin before the buffers and delay cells that repairs put in front of it
proc logic_net {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [pin_net $inst A]
    }
}

# The inputs that a net drives
proc loads {net} {
    return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

# A net with the signal of the given one and a load to spare under the sign-off's fanout limit: the net itself, the
# output of a buffer that it drives, or else a new buffer beside its driver that takes over one of its loads
set max_fanout 8
proc tap {net} {
    if {[loads $net] < $::max_fanout} {
        return $net
    }
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} continue
        set count [loads $out]
        if {$count < $::max_fanout && ($best eq "" || $count < [lindex $best 0])} {
            set best [list $count $out]
        }
    }
    if {$best ne ""} {
        note "tap: [$net getName] is full, so its buffer's output [[lindex $best 1] getName] takes the new load"
        return [lindex $best 1]
    }
    # The load farthest from the driver moves to the new buffer, whose output then has room for the new load
    set driver [[$net getFirstOutput] getInst]
    lassign [center $driver] dx dy
    set far ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$far eq "" || $distance > [lindex $far 0]} {
            set far [list $distance $iterm]
        }
    }
    set iterm [lindex $far 1]
    set name eco_tap_[llength $::eco_nets]
    set out [add_net eco_net_tap_[llength $::eco_nets]]
    add_cell sg13g2_buf_2 $name [list A $net X $out] [list $driver]
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $out
    note "tap: [$net getName] is full, so $name takes over [[$iterm getInst] getName] and the new load"
    return $out
}

# The reset net nearest to a cell, among those of the register file's flip-flops, that has a load to spare
proc reset_near {anchor} {
    lassign [center $anchor] ax ay
    set best ""
    dict for {name inst} $::registers {
        if {![string match u_core.u_regs.* $name]} continue
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL" || [loads $net] >= $::max_fanout} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco: no reset net of the register file has a load to spare"
    }
    return [lindex $best 1]
}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------------------------------------------
# Edits

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
    return $net
}

# A new cell, its pins connected to the given nets, and the placed cells that it should stand near
proc add_cell {master name pins anchors} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "eco: no cell $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $lib_cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend ::eco_cells [list $inst $anchors]
    return $inst
}

# Move an input pin of a placed cell to another net
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
    note "reconnect: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# ---------------------------------------------------------------------------------------------------------------
# Placement: each new cell on the nearest run of fillers that is wide enough, in place of those fillers

# Rows by their lower edge, and the fillers in each, from west to east
proc index_fillers {} {
    set first_row [lindex [$::block getRows] 0]
    set ::site_width [[$first_row getSite] getWidth]
    set ::row_height [[$first_row getSite] getHeight]
    set ::rows [dict create]
    foreach row [$::block getRows] {
        lassign [$row getOrigin] x y
        dict set ::rows $y $row
    }
    set ::row_fillers [dict create]
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::filler_masters} continue
        set box [$inst getBBox]
        dict lappend ::row_fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
        incr count
    }
    foreach y [dict keys $::row_fillers] {
        dict set ::row_fillers $y [lsort -integer -index 0 [dict get $::row_fillers $y]]
    }
    note "placement: $count fillers in [dict size $::rows] rows"
}

# Runs of fillers that touch each other, as {xmin xmax}: only there is a site known to be free and legal
proc filler_runs {y} {
    if {![dict exists $::row_fillers $y]} {
        return {}
    }
    set runs {}
    set run ""
    foreach filler [dict get $::row_fillers $y] {
        lassign $filler x0 x1
        if {$run ne "" && $x0 == [lindex $run 1]} {
            lset run 1 $x1
        } else {
            if {$run ne ""} { lappend runs $run }
            set run [list $x0 $x1]
        }
    }
    if {$run ne ""} { lappend runs $run }
    return $runs
}

# Place a cell on the free sites nearest to a point, take out the fillers under it, and give the count and distance
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set by_distance [lsort -real -index 1 [lmap row_y [dict keys $::rows] {
        list $row_y [expr {abs($row_y + $::row_height / 2 - $y)}]
    }]]
    foreach entry $by_distance {
        lassign $entry row_y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign [[dict get $::rows $row_y] getOrigin] origin_x
        foreach run [filler_runs $row_y] {
            lassign $run x0 x1
            set first [expr {int(ceil(($x0 - $origin_x) / double($::site_width)))}]
            set last [expr {int(floor(($x1 - $width - $origin_x) / double($::site_width)))}]
            if {$last < $first} continue
            set site [expr {int(round(($x - $width / 2.0 - $origin_x) / $::site_width))}]
            set site [expr {min(max($site, $first), $last)}]
            set cx [expr {$origin_x + $site * $::site_width}]
            set distance [expr {abs($cx + $width / 2.0 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $cx]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$inst getName]"
    }
    lassign $best distance row_y cx
    set kept {}
    set removed 0
    foreach filler [dict get $::row_fillers $row_y] {
        lassign $filler x0 x1 filler_inst
        if {$x1 > $cx && $x0 < $cx + $width} {
            odb::dbInst_destroy $filler_inst
            incr removed
            continue
        }
        lappend kept $filler
    }
    dict set ::row_fillers $row_y $kept
    incr ::fillers_removed $removed
    set row [dict get $::rows $row_y]
    $inst setOrient [$row getOrient]
    $inst setLocation $cx $row_y
    $inst setPlacementStatus PLACED
    return [list $removed [expr {$distance / double($::dbu)}]]
}

# Place a new cell near the mean of its anchors
proc place_cell {inst anchors} {
    set sx 0
    set sy 0
    foreach anchor $anchors {
        lassign [center $anchor] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $anchors]
    lassign [place_near $inst [expr {$sx / $count}] [expr {$sy / $count}]] removed distance
    lassign [$inst getLocation] x y
    note [format "place: %s (%s) at (%.2f, %.2f), %.1f um from its anchors, %d fillers out" [$inst getName] \
              [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $distance $removed]
}

# ---------------------------------------------------------------------------------------------------------------
# Routing

# Start a session of edits, with the global router's reserves of the flow: it routes the changed nets at its end
proc begin_edits {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -start_incremental
}

# Route the touched nets again, globally and then in detail, and fill the sites left free beside the new cells
proc route_touched {name} {
    foreach net [dict values $::touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "routing: [dict size $::touched_nets] touched nets, [llength $::eco_nets] of them new"
    global_route -end_incremental -congestion_report_file $::env(RESULTS)/${name}_congestion.rpt
    filler_placement $::filler_masters
    global_connect
    check_placement
    detailed_route -output_drc $::env(RESULTS)/${name}_drc.rpt
}
