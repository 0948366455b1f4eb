# Release 1.4 scratch routing
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_metal_change.odb
set report [open $::env(RESULTS)/metal_route.txt w]
source $::env(METAL_DIR)/procs.tcl

# Read the changed nets from the first stage's record
set stream [open $::env(RESULTS)/metal_change.txt]
set changed {}
while {[gets $stream line] >= 0} {
    if {[regexp {^changed net: (\S+)$} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "metal: changed net $name is not in the database" }
        if {[$net getWire] ne "NULL"} { error "metal: changed net $name is still routed" }
        lappend changed $net
    }
}
close $stream
if {![llength $changed]} {
    error "metal: the change record lists no changed net"
}

# Give each changed net a region around its pins, and hold every other net's shapes a margin beyond it
set region_margin [expr {30 * $dbu}]
set hold_margin [expr {10 * $dbu}]
set held_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set regions [dict create]
set held {}
foreach net $changed {
    set box ""
    foreach iterm [$net getITerms] {
        set box [box_union $box [[$iterm getInst] getBBox]]
    }
    lassign $box x0 y0 x1 y1
    set region [list [expr {$x0 - $region_margin}] [expr {$y0 - $region_margin}] [expr {$x1 + $region_margin}] \
        [expr {$y1 + $region_margin}]]
    dict set regions [$net getName] $region
    lassign $region x0 y0 x1 y1
    lappend held [list [expr {$x0 - $hold_margin}] [expr {$y0 - $hold_margin}] [expr {$x1 + $hold_margin}] \
        [expr {$y1 + $hold_margin}]]
    note [format "region: %s %s um" [$net getName] [lmap value $region { format %.1f [expr {$value / double($dbu)}] }]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_held {box} {
    foreach area $::held {
        if {[overlaps $box $area]} { return 1 }
    }
    return 0
}

# Turn every other signal net's wires and vias in a held area into obstructions, then take those nets out
# The copy's cells lose their dont_touch marks, so that their nets can go.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set changed_names [lmap net $changed { $net getName }]
set obstructions 0
set held_nets 0
set removed_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $changed_names} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [is_held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            set count 0
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { error "metal: [$net getName] has a via that is not the technology's" }
                    set boxes [$via getBoxes]
                    set ox [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap via_box $boxes { $via_box xMin }]]}]
                    set oy [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap via_box $boxes { $via_box yMin }]]}]
                    foreach via_box $boxes {
                        set layer [$via_box getTechLayer]
                        if {[$layer getName] ni $held_layers} continue
                        set box [list [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
                            [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}]]
                        if {![is_held $box]} continue
                        odb::dbObstruction_create $block $layer {*}$box
                        incr count
                    }
                } else {
                    set layer [$shape getTechLayer]
                    if {[$layer getName] ni $held_layers} continue
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {![is_held $box]} continue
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
note "scratch: $obstructions obstructions from $held_nets nets on Metal1 to Metal5; $removed_nets signal nets taken out"

# Route the changed nets alone
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $::env(RESULTS)/metal_route_congestion.rpt
detailed_route -output_drc $::env(RESULTS)/metal_route_drc.rpt
set stream [open $::env(RESULTS)/metal_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
note "scratch: router markers: $markers"
if {$markers > 0} {
    error "metal: the router left $markers markers on the changed nets"
}

# Check that each net stays in its region, and name the layers that it uses
set stream [open $::env(RESULTS)/10_metal_wires.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "metal: [$net getName] was not routed" }
    lassign [dict get $regions [$net getName]] x0 y0 x1 y1
    set layers [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape xMin] < $x0 || [$shape yMin] < $y0 || [$shape xMax] > $x1 || [$shape yMax] > $y1} {
            error "metal: [$net getName] has a shape outside its region"
        }
        if {![$shape isVia]} { dict incr layers [[$shape getTechLayer] getName] }
    }
    note [format "wire: %s %.1f um on %s" [$net getName] [expr {[$wire getLength] / double($dbu)}] \
        [join [lsort [dict keys $layers]] ", "]]
    write_wire $stream $net
}
close $stream
close $report
