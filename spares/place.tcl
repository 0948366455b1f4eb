# Release 1.3's spare stage, first part: spare groups placed on release 1.2's final database and tied low
#
# Each group is the plan's list of spare cells with the tie cells that hold their inputs, named spare_<group>_<cell>.
# The cells go into free sites taken from filler runs, clear of other nets' low wiring, nearest to the group's centre;
# no placed cell moves and only the fillers under a new cell go. Groups come in this order: along each macro's pin
# row (with more delay cells), beside each lane's event-register clock gate, and then wherever logic cells are still
# farther than 200 um from every group, the centre covering most of them first. Every input of a spare, clock and
# reset included, is on a tie-low cell of its group; outputs stay open. The tie nets are left unrouted for the next
# part, which routes them with every other wire held.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SPARES_START)
set report [open $::env(RESULTS)/spares_place.txt w]
source $::env(SPARES_DIR)/procs.tcl
source $::env(SPARES_DIR)/settings.tcl

set um $dbu
set cover [expr {$cover_um * $um}]
# Bins of the coverage search, and the bins within the planning reach of a centre
set bin [expr {20 * $um}]
set reach_bins [expr {int($plan_reach_um * $um / $bin)}]
set dropped [dict create]

index_clear_runs

# ---------------------------------------------------------------------------------------------------------------
# Logic cells, by bin, all uncovered at first

set logic_xy {}
set bins [dict create]
set uncovered 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    lassign [origin $inst] x y
    set index [llength $logic_xy]
    lappend logic_xy [list $x $y]
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $index
    incr uncovered
}
set logic_count $uncovered
note "start: $logic_count logic cells in [dict size $bins] bins of [expr {$bin / $um}] um"

set offsets {}
for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    set rest [expr {$reach_bins - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} { lappend offsets [list $dx $dy] }
}
# Each candidate centre (a bin that holds logic) gains the uncovered cells of the bins within the reach
set candidates [lsort [dict keys $bins]]
set gains [dict create]
foreach key $candidates {
    lassign [split $key ,] bx by
    set gain 0
    foreach offset $offsets {
        lassign $offset dx dy
        set other "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {[dict exists $bins $other]} { incr gain [llength [dict get $bins $other]] }
    }
    dict set gains $key $gain
}

# Mark the cells that a placed group covers, and take them off the gains of the centres around them
proc cover_group {group} {
    lassign [dict get $group box] x0 y0 x1 y1
    set newly 0
    for {set bx [expr {($x0 - $::cover) / $::bin}]} {$bx <= ($x1 + $::cover) / $::bin} {incr bx} {
        for {set by [expr {($y0 - $::cover) / $::bin}]} {$by <= ($y1 + $::cover) / $::bin} {incr by} {
            set key "$bx,$by"
            if {![dict exists $::bins $key]} continue
            set left {}
            set covered 0
            foreach index [dict get $::bins $key] {
                lassign [lindex $::logic_xy $index] x y
                if {[group_distance $group $x $y] <= $::cover} {
                    incr covered
                } else {
                    lappend left $index
                }
            }
            if {!$covered} continue
            incr newly $covered
            dict set ::bins $key $left
            foreach offset $::offsets {
                lassign $offset dx dy
                set other "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {[dict exists $::gains $other]} { dict incr ::gains $other -$covered }
            }
        }
    }
    incr ::uncovered -$newly
    return $newly
}

# ---------------------------------------------------------------------------------------------------------------
# A group: its cells in clusters of at most eight inputs, each cluster side by side with the tie-low cell that holds
# its inputs, on the clear run nearest to the group's centre; then the diodes and the tie-high cell beside them. A
# cluster that finds no clear run within the block reach of the centre is split in two, each half with a tie cell of
# its own, down to single cells. A centre where even a single cell finds no such run takes no group.

set groups {}
set cover_search 0
set spare_count 0
set tie_count 0
set tie_nets {}

# The group's cells as {master index inputs}, from the plan's list
proc group_items {kind} {
    set items {}
    foreach entry $::group_cells {
        lassign $entry master count
        if {$kind eq "macro" && $master eq "sg13g2_dlygate4sd3_1"} { incr count $::macro_extra_delay_cells }
        set inputs 0
        foreach mterm [[$::db findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        for {set i 0} {$i < $count} {incr i} { lappend items [list $master $i $inputs] }
    }
    return $items
}

# Plan a cluster on the runs in ::plan_runs: a list of blocks {row_y x order}, each a cluster with its tie cell (TIE)
# amid it, or an empty list if a single cell finds no run within reach
proc plan_cluster {members cx cy} {
    set masters [lmap item $members { lindex $item 0 }]
    set width [expr {[masters_width $masters] + [[$::db findMaster sg13g2_tielo] getWidth]}]
    set found [find_block $::plan_runs $width $cx $cy]
    if {$found eq "" || [lindex $found 0] > $::block_reach} {
        if {[llength $members] == 1} { return {} }
        set half [expr {[llength $members] / 2}]
        set first [plan_cluster [lrange $members 0 [expr {$half - 1}]] $cx $cy]
        if {![llength $first]} { return {} }
        set second [plan_cluster [lrange $members $half end] $cx $cy]
        if {![llength $second]} { return {} }
        return [concat $first $second]
    }
    lassign $found distance row_y x
    set ::plan_runs [take_block $::plan_runs $row_y $x [expr {$x + $width}]]
    set half [expr {([llength $members] + 1) / 2}]
    set order [concat [lrange $members 0 [expr {$half - 1}]] [list TIE] [lrange $members $half end]]
    return [list [list $row_y $x $order]]
}

# Plan a whole group at a centre: its blocks, or an empty list
proc plan_group {cx cy kind} {
    set ::plan_runs $::clear_runs
    set items {}
    set loose {}
    foreach item [group_items $kind] {
        if {[lindex $item 0] eq "sg13g2_antennanp"} { lappend loose $item } else { lappend items $item }
    }
    # First fit into clusters of at most eight inputs, the cells with the most inputs first
    set clusters {}
    foreach item [lsort -integer -decreasing -index 2 $items] {
        set inputs [lindex $item 2]
        set placed 0
        for {set k 0} {$k < [llength $clusters]} {incr k} {
            lassign [lindex $clusters $k] used members
            if {$used + $inputs <= $::tie_fanout} {
                lset clusters $k [list [expr {$used + $inputs}] [concat $members [list $item]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend clusters [list $inputs [list $item]] }
    }
    set blocks {}
    foreach cluster $clusters {
        set planned [plan_cluster [lindex $cluster 1] $cx $cy]
        if {![llength $planned]} { return {} }
        set blocks [concat $blocks $planned]
    }
    # The diodes and the tie-high cell, side by side
    set order [concat $loose [list {sg13g2_tiehi 0 0}]]
    set width [masters_width [lmap item $order { lindex $item 0 }]]
    set found [find_block $::plan_runs $width $cx $cy]
    if {$found eq "" || [lindex $found 0] > $::block_reach} { return {} }
    lassign $found distance row_y x
    set ::plan_runs [take_block $::plan_runs $row_y $x [expr {$x + $width}]]
    lappend blocks [list $row_y $x $order]
    return $blocks
}

# Count the uncovered logic cells within the cover distance of a planned group's blocks
proc blocks_reach {blocks} {
    set reached 0
    set seen [dict create]
    foreach block $blocks {
        lassign $block row_y x
        for {set bx [expr {($x - $::cover) / $::bin}]} {$bx <= ($x + $::cover) / $::bin} {incr bx} {
            for {set by [expr {($row_y - $::cover) / $::bin}]} {$by <= ($row_y + $::cover) / $::bin} {incr by} {
                set key "$bx,$by"
                if {![dict exists $::bins $key]} continue
                foreach index [dict get $::bins $key] {
                    if {[dict exists $seen $index]} continue
                    lassign [lindex $::logic_xy $index] cx cy
                    if {abs($cx - $x) + abs($cy - $row_y) <= $::cover} {
                        dict set seen $index 1
                        incr reached
                    }
                }
            }
        }
    }
    return $reached
}

# Build a planned group: its cells, tie cells and tie nets, in their places
proc add_group {blocks cx cy kind why} {
    set name [format g%02d [expr {[llength $::groups] + 1}]]
    set removed 0
    set cells 0
    set ties 0
    set lows 0
    set positions {}
    set outline ""
    foreach block $blocks {
        lassign $block row_y x order
        set insts {}
        set tie ""
        foreach item $order {
            if {$item eq "TIE"} {
                set net [odb::dbNet_create $::block spare_${name}_tie_$lows]
                $net setSigType SIGNAL
                set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] spare_${name}_tielo_$lows]
                [$tie findITerm L_LO] connect $net
                lappend ::tie_nets $net
                lappend insts $tie
                incr lows
                incr ties
                continue
            }
            lassign $item master index
            set short [string range $master 7 end]
            set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${name}_${short}_$index]
            if {$master eq "sg13g2_tiehi"} { incr ties } else { incr cells }
            lappend insts $inst
        }
        if {$tie ne ""} {
            set net [[$tie findITerm L_LO] getNet]
            foreach inst $insts {
                if {$inst eq $tie} continue
                foreach iterm [signal_inputs $inst] { $iterm connect $net }
            }
        }
        incr removed [commit_block $insts $row_y $x]
        foreach inst $insts {
            lappend positions [origin $inst]
            set outline [box_union $outline [$inst getBBox]]
        }
    }
    lassign $outline x0 y0 x1 y1
    incr ::spare_count $cells
    incr ::tie_count $ties
    set group [dict create name $name kind $kind cx $cx cy $cy positions $positions box [list $x0 $y0 $x1 $y1]]
    lappend ::groups $group
    set newly [cover_group $group]
    note [format "group %s (%s: %s): centre (%.1f, %.1f), %d spares, %d tie cells (%d tie-low), %.1f x %.1f um,\
        %d fillers out, %d logic cells newly within %d um" $name $kind $why \
        [expr {$cx / double($::um)}] [expr {$cy / double($::um)}] $cells $ties $lows \
        [expr {($x1 - $x0) / double($::um)}] [expr {($y1 - $y0) / double($::um)}] $removed $newly $::cover_um]
    return $group
}

# Manhattan distance from a point to the nearest macro pin row
proc pin_row_distance {x y} {
    set best ""
    foreach row $::pin_rows {
        lassign $row x0 y0 x1 y1
        set d [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# A group at the centre nearest to a point, among the points of a 10 um grid within the given distance of it (in
# database units), where the whole group finds room with the least block reach; the group, or an empty string
proc group_near {x y within kind why} {
    # A group whose centre lies within 100 um of a macro's pin row holds the macro groups' delay cells
    if {$kind eq "cover" && [pin_row_distance $x $y] <= $::macro_search_um * $::um} { set kind macro }
    set step [expr {10 * $::um}]
    set n [expr {$within / $step}]
    set points {}
    for {set i -$n} {$i <= $n} {incr i} {
        for {set j -$n} {$j <= $n} {incr j} {
            if {abs($i) + abs($j) > $n} continue
            lappend points [list [expr {abs($i) + abs($j)}] [expr {$x + $i * $step}] [expr {$y + $j * $step}]]
        }
    }
    foreach reach $::block_reaches {
        set ::block_reach [expr {$reach * $::um}]
        foreach point [lsort -integer -index 0 $points] {
            lassign $point - px py
            set blocks [plan_group $px $py $kind]
            if {![llength $blocks]} continue
            # A coverage group whose room lies out of reach of every uncovered cell would only take that room
            if {$::cover_search && [blocks_reach $blocks] == 0} continue
            return [add_group $blocks $px $py $kind "$why, blocks within $reach um"]
        }
    }
    return ""
}

# ---------------------------------------------------------------------------------------------------------------
# Groups along the macros' pin rows: one for each 420 um of a row, unless another such group stands within 150 um

set macro_reach [expr {150 * $um}]
set row_step [expr {420 * $um}]
set macros [dict create]
set pin_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { dict set macros [$inst getName] $inst }
}
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set row ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set row [box_union $row [$iterm getBBox]]
    }
    lassign $row x0 y0 x1 y1
    lappend pin_rows $row
    set count [expr {max(1, int(ceil(double($x1 - $x0) / $row_step)))}]
    set y [expr {($y0 + $y1) / 2}]
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {$x0 + (2 * $k + 1) * ($x1 - $x0) / (2 * $count)}]
        set near 0
        foreach group $groups {
            if {[dict get $group kind] ne "macro"} continue
            if {abs([dict get $group cx] - $x) + abs([dict get $group cy] - $y) <= $macro_reach} { set near 1 }
        }
        set why "pin row of $name, point [expr {$k + 1}] of $count"
        if {$near} {
            note "macro: the $why has a group within 150 um"
            continue
        }
        if {[group_near $x $y [expr {$macro_search_um * $um}] macro $why] eq ""} {
            note "macro: no room for a group within $macro_search_um um of the $why"
        }
    }
}

# ---------------------------------------------------------------------------------------------------------------
# Each lane's event-register clock gate: a group within 100 um

foreach lane {0 1} {
    set gate [$block findInst u_core.u_lane$lane.u_decision.u_event_gate.u_cell]
    if {$gate eq "NULL"} {
        error "spares: no event-register clock gate in lane $lane"
    }
    lassign [origin $gate] gx gy
    set best ""
    foreach group $groups {
        set d [group_distance $group $gx $gy]
        if {$best eq "" || $d < $best} { set best $d }
    }
    if {$best eq "" || $best > $gate_cover_um * $um} {
        lassign [center $gate] cx cy
        set group [group_near $cx $cy [expr {$gate_search_um * $um}] gate "event-register clock gate of lane $lane"]
        if {$group eq ""} {
            error "spares: no room for a group within $gate_search_um um of lane $lane's event-register clock gate"
        }
        set best [group_distance $group $gx $gy]
    }
    if {$best > $gate_cover_um * $um} {
        error "spares: lane $lane's event-register clock gate is [expr {$best / double($um)}] um from its group"
    }
    note [format "lane %d: event-register clock gate %.1f um from a group" $lane [expr {$best / double($um)}]]
}

# ---------------------------------------------------------------------------------------------------------------
# Coverage: a group at the centre that reaches the most uncovered logic cells, until none is left; a centre with no
# room for a group within 20 um is dropped

set idle_groups 0
set cover_search 1
while {$uncovered > 0} {
    set best ""
    foreach key $candidates {
        set gain [dict get $gains $key]
        if {$gain > 0 && ![dict exists $dropped $key] && ($best eq "" || $gain > [lindex $best 1])} {
            set best [list $key $gain]
        }
    }
    if {$best eq ""} {
        set left {}
        dict for {key cells} $bins {
            if {[llength $cells]} { lappend left "$key: [llength $cells]" }
        }
        error "spares: $uncovered logic cells are uncovered, and no centre with room reaches them (bins of\
            [expr {$bin / $um}] um: [join $left {, }])"
    }
    lassign $best key gain
    lassign [split $key ,] bx by
    set before $uncovered
    set group [group_near [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}] [expr {20 * $um}] cover \
        "$gain cells planned"]
    if {$group eq ""} {
        dict set dropped $key 1
        continue
    }
    # A centre whose group landed too far from the cells that it planned to reach is dropped as well
    if {$uncovered == $before} {
        note "coverage: the group at bin $key covered no new logic cell, so the centre is dropped"
        dict set dropped $key 1
        incr idle_groups
    }
}
note "coverage: [dict size $dropped] centres had no room for a group or covered no new cell, $idle_groups groups of them"

# Every logic cell, measured again from the placed groups
set worst 0
foreach xy $logic_xy {
    lassign $xy x y
    set best ""
    foreach group $groups {
        set d [group_distance $group $x $y]
        if {$best eq "" || $d < $best} { set best $d }
    }
    set worst [expr {max($worst, $best)}]
}
if {$worst > $cover} {
    error "spares: a logic cell is [expr {$worst / double($um)}] um from the nearest group"
}

# ---------------------------------------------------------------------------------------------------------------
# Fill the sites left free beside the new cells, join the supplies and check the placement

filler_placement $filler_masters
global_connect
check_placement

set kinds [dict create macro 0 gate 0 cover 0]
foreach group $groups { dict incr kinds [dict get $group kind] }
note [format "groups: %d (%d along macro pin rows, %d beside event-register clock gates, %d for coverage)" \
    [llength $groups] [dict get $kinds macro] [dict get $kinds gate] [dict get $kinds cover]]
note [format "cells added: %d spares and %d tie cells; tie nets: %d; fillers taken out: %d" $spare_count $tie_count \
    [llength $tie_nets] $fillers_removed]
note [format "coverage: %d logic cells, the farthest %.1f um from a group; spares are %.2f%% of the logic cells" \
    $logic_count [expr {$worst / double($um)}] [expr {100.0 * $spare_count / $logic_count}]]
close $report
save_stage 10_spares_place
