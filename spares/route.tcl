# Release 1.3's spare stage, second part: the tie nets routed in a scratch session, every other wire held
#
# The router moves neighbouring wires and clock trunks when it routes on a full database, so the tie nets are routed
# on a scratch copy in which nothing else can move: around each group, every other net's wires and vias become
# obstructions on their layers, and every other signal net is then taken out of the copy. The router sees only the
# tie nets, on Metal1 and Metal2. Their wiring is checked to stay inside its group and written to a record, from
# which the final stage gives it to the tie nets of the real database. This copy is never saved.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_spares_place.odb
set report [open $::env(RESULTS)/spares_route.txt w]
source $::env(SPARES_DIR)/procs.tcl

set um $dbu
set tech [$db getTech]
# A group's region: the outline of the cells on its tie nets, grown by this much; shapes of other nets within the
# region grown once more become obstructions, and the tie wiring must stay inside the region
set region_margin [expr {10 * $um}]
set hold_margin [expr {20 * $um}]
set held_layers {Metal1 Via1 Metal2 Via2 Metal3}

set tie_nets {}
set regions [dict create]
foreach net [$block getNets] {
    if {![regexp {^spare_(g[0-9]+)_tie_[0-9]+$} [$net getName] -> group]} continue
    lappend tie_nets $net
    foreach iterm [$net getITerms] {
        set box [expr {[dict exists $regions $group] ? [dict get $regions $group] : ""}]
        dict set regions $group [box_union $box [[$iterm getInst] getBBox]]
    }
}
if {![llength $tie_nets]} {
    error "spares: the database holds no tie net"
}
dict for {group box} $regions {
    lassign $box x0 y0 x1 y1
    dict set regions $group [list [expr {$x0 - $region_margin}] [expr {$y0 - $region_margin}] \
        [expr {$x1 + $region_margin}] [expr {$y1 + $region_margin}]]
}
note "scratch: [llength $tie_nets] tie nets in [dict size $regions] groups"

# The held areas, indexed by tiles of 100 um
set tile [expr {100 * $um}]
set held [dict create]
dict for {group box} $regions {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $hold_margin}] [expr {$y0 - $hold_margin}] [expr {$x1 + $hold_margin}] \
        [expr {$y1 + $hold_margin}]]
    lassign $area x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} { dict lappend held "$tx,$ty" $area }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The held areas that a box meets
proc held_areas {box} {
    lassign $box x0 y0 x1 y1
    set found {}
    for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
        for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
            if {![dict exists $::held "$tx,$ty"]} continue
            foreach area [dict get $::held "$tx,$ty"] {
                if {[overlaps $box $area]} { lappend found $area }
            }
        }
    }
    return $found
}

# Every shape of another net in a held area becomes an obstruction; vias give one for each of their layers. The
# copy's cells lose their dont_touch marks, so that their nets can go.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set obstructions 0
set held_nets 0
set removed_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[string match spare_*_tie_* [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [llength [held_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]} {
            set count 0
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "spares: [$net getName] has a via that is not the technology's"
                    }
                    # The via's origin, from its outline in the wire and the outline of its own boxes
                    set boxes [$via getBoxes]
                    set vx0 [tcl::mathfunc::min {*}[lmap via_box $boxes { $via_box xMin }]]
                    set vy0 [tcl::mathfunc::min {*}[lmap via_box $boxes { $via_box yMin }]]
                    set ox [expr {[$shape xMin] - $vx0}]
                    set oy [expr {[$shape yMin] - $vy0}]
                    foreach via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {[$layer getName] ni $::held_layers} continue
                        set box [list [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
                            [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}]]
                        if {![llength [held_areas $box]]} continue
                        odb::dbObstruction_create $block $layer {*}$box
                        incr count
                    }
                } else {
                    set layer [$shape getTechLayer]
                    if {[$layer getName] ni $::held_layers} continue
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {![llength [held_areas $box]]} continue
                    odb::dbObstruction_create $block $layer {*}$box
                    incr count
                }
            }
            if {$count} {
                incr obstructions $count
                incr held_nets
            }
        }
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed_nets
}
note "scratch: $obstructions obstructions from $held_nets nets near the groups; $removed_nets signal nets taken out"

# Route the tie nets alone on Metal1 and Metal2
set_routing_layers -signal Metal1-Metal2
global_route -congestion_report_file $::env(RESULTS)/spares_route_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal2 -output_drc $::env(RESULTS)/spares_route_drc.rpt
set stream [open $::env(RESULTS)/spares_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
note "scratch: router markers: $markers"
if {$markers > 0} {
    error "spares: the router left $markers markers on the tie nets"
}

# Each tie net's wiring stays inside its group's region and on Metal1, Via1 and Metal2
set outside 0
foreach net $tie_nets {
    regexp {^spare_(g[0-9]+)_} [$net getName] -> group
    set region [dict get $regions $group]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "spares: tie net [$net getName] was not routed"
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $region x0 y0 x1 y1
        if {[lindex $box 0] < $x0 || [lindex $box 1] < $y0 || [lindex $box 2] > $x1 || [lindex $box 3] > $y1} {
            note "outside: [$net getName] has a shape at $box outside its region $region"
            incr outside
        }
        if {[$shape isVia]} {
            set name [[$shape getTechVia] getName]
            if {![string match Via1* $name]} {
                error "spares: tie net [$net getName] has a via $name above Via1"
            }
        } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
            error "spares: tie net [$net getName] has wire on [[$shape getTechLayer] getName]"
        }
    }
}
if {$outside} {
    error "spares: $outside tie wire shapes leave their groups"
}

set stream [open $::env(RESULTS)/10_spares_tie_wires.txt w]
set length 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tie_nets] {
    write_wire $stream $net
    incr length [[$net getWire] getLength]
}
close $stream
note [format "scratch: %d tie nets routed, %.1f um of wire in all" [llength $tie_nets] [expr {$length / double($um)}]]
close $report
