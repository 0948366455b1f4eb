# Straps from the core supply pads to the core ring

# Find the layers
# The pads' core supply pins stop 2 um short of the edge that faces the core, so pdngen's own pad connection finds
# none of them. Each pad gets a strap from the pin band nearest the core on a layer that is free from there to the
# pad's edge: TopMetal1 for a VSS pad, whose vss bus lies innermost, and TopMetal2 for a VDD pad, whose TopMetal1 vdd
# bus lies behind the vss bus. Where the ring along that side is on the other top layer, the strap runs across it to
# its net's wire. Where the ring is on the strap's own layer, the strap stops short of the ring and the other layer
# carries on across the other net's wire. Each strap keeps clear of the core grid's straps where they meet the ring.
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set strap_margin [expr {round(5.0 * $dbu)}]

# Make a TopVia2 array that fills a box
proc top_via {block tech box name} {
    set dbu [$block getDbUnitsPerMicron]
    set cut [expr {round(0.9 * $dbu)}]
    set spacing [expr {round(1.06 * $dbu)}]
    set enclosure [expr {round(0.6 * $dbu)}]
    set columns [expr {max(1, ([$box dx] - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
    set rows [expr {max(1, ([$box dy] - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}

# Side of the die on which a pad stands
proc pad_side_of {block inst} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                       south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Collect the ring's TopMetal1 wires on the east and west sides
set core [$block getCoreArea]
set ring_edges [dict create west {} east {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [$shape getTechLayer] ne $top1} continue
            if {[$shape xMax] <= [$core xMin]} { dict lappend ring_edges west $shape }
            if {[$shape xMin] >= [$core xMax]} { dict lappend ring_edges east $shape }
        }
    }
}

# Make a box from spans along and across the side
proc side_box {vertical along_low along_high across_low across_high} {
    set rect [odb::Rect]
    if {$vertical} {
        $rect init $across_low $along_low $across_high $along_high
    } else {
        $rect init $along_low $across_low $along_high $across_high
    }
    return $rect
}

set strap_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set pin vdd
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set pin vss
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set side [pad_side_of $block $inst]
    set vertical [expr {$side in {north south}}]
    set strap_layer [expr {$pin eq "vdd" ? $top2 : $top1}]
    set cross_layer [expr {$pin eq "vdd" ? $top1 : $top2}]
    set ring_layer [expr {$vertical ? $top2 : $top1}]

    # Find the pin's band on the strap layer, in die coordinates
    set transform [$inst getTransform]
    set pad_box [$inst getBBox]
    set band ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $strap_layer} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            # Take the band nearest the core: the pad's other shapes of this pin face the bond pad
            set depth [expr {$vertical ? ($side eq "south" ? [$rect yMax] - [$pad_box yMin] : [$pad_box yMax] - [$rect yMin]) \
                                       : ($side eq "west" ? [$rect xMax] - [$pad_box xMin] : [$pad_box xMax] - [$rect xMin])}]
            if {$depth > 100 * $dbu && ($band eq "" || [$rect area] > [$band area])} { set band $rect }
        }
    }
    if {$band eq ""} {
        error "pad_straps: [$inst getName] has no $pin band on [$strap_layer getName]"
    }

    # Find the net's ring wire on this side
    set target ""
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [$shape getTechLayer] ne $ring_layer} continue
            set along_side [expr {$vertical ? [$shape xMin] <= [$band xMin] && [$shape xMax] >= [$band xMax]
                                            : [$shape yMin] <= [$band yMin] && [$shape yMax] >= [$band yMax]}]
            if {!$along_side} continue
            set gap [expr {$vertical ? abs(([$shape yMin] + [$shape yMax]) / 2 - ([$band yMin] + [$band yMax]) / 2)
                                     : abs(([$shape xMin] + [$shape xMax]) / 2 - ([$band xMin] + [$band xMax]) / 2)}]
            if {$target eq "" || $gap < [lindex $target 1]} { set target [list $shape $gap] }
        }
    }
    if {$target eq ""} {
        error "pad_straps: no [$net getName] ring wire on the $side side for [$inst getName]"
    }
    set ring [lindex $target 0]

    # Span of the strap across the side, from the pad inwards, in die coordinates
    if {$vertical} {
        set near [expr {$side eq "south" ? [$pad_box yMax] : [$pad_box yMin]}]
        set far [expr {$side eq "south" ? [$ring yMax] : [$ring yMin]}]
    } else {
        set near [expr {$side eq "west" ? [$pad_box xMax] : [$pad_box xMin]}]
        set far [expr {$side eq "west" ? [$ring xMax] : [$ring xMin]}]
    }
    set low [expr {min($near, $far)}]
    set high [expr {max($near, $far)}]
    set reach_low [expr {min($low, $vertical ? [$band yMin] : [$band xMin])}]
    set reach_high [expr {max($high, $vertical ? [$band yMax] : [$band xMax])}]

    # Narrow the strap to the widest stretch of the band that no grid strap or other net's shape crosses
    # Along the side, the strap may meet the core grid's straps where they end on the ring, on either top layer.
    set clear [expr {round(5.0 * $dbu)}]
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] eq "RING"} continue
                if {[$shape getTechLayer] ni [list $top1 $top2]} continue
                set box [$shape getBox]
                set across_low [expr {$vertical ? [$box yMin] : [$box xMin]}]
                set across_high [expr {$vertical ? [$box yMax] : [$box xMax]}]
                if {$across_high <= $reach_low || $across_low >= $reach_high} continue
                lappend blocked [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
            }
        }
    }
    set start [expr {($vertical ? [$band xMin] : [$band yMin]) + $strap_margin}]
    set end [expr {($vertical ? [$band xMax] : [$band yMax]) - $strap_margin}]
    set free [list [list $start $end]]
    foreach span $blocked {
        lassign $span block_low block_high
        set block_low [expr {$block_low - $clear}]
        set block_high [expr {$block_high + $clear}]
        set pieces {}
        foreach piece $free {
            lassign $piece piece_low piece_high
            if {$block_high <= $piece_low || $block_low >= $piece_high} { lappend pieces $piece; continue }
            if {$block_low > $piece_low} { lappend pieces [list $piece_low $block_low] }
            if {$block_high < $piece_high} { lappend pieces [list $block_high $piece_high] }
        }
        set free $pieces
    }
    set widest ""
    foreach piece $free {
        if {$widest eq "" || [lindex $piece 1] - [lindex $piece 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $piece
        }
    }
    if {$widest eq "" || [lindex $widest 1] - [lindex $widest 0] < 10 * $dbu} {
        error "pad_straps: no clear stretch for the strap of [$inst getName]"
    }
    lassign $widest w0 w1

    # Split a strap wider than the top metals' 30 um into pieces of at most 28 um, 4 um apart
    # The kit's extra rules want a slit in any wider TopMetal1 or TopMetal2 (Slt.c). A piece stays on the strap's
    # centre line, where the sign-off configuration feeds the rail.
    set piece_width [expr {round(28.0 * $dbu)}]
    set piece_gap [expr {round(4.0 * $dbu)}]
    set centre [expr {($w0 + $w1) / 2}]
    set pieces [list [list [expr {max($w0, $centre - $piece_width / 2)}] [expr {min($w1, $centre + $piece_width / 2)}]]]
    set outer_high [lindex $pieces 0 1]
    set outer_low [lindex $pieces 0 0]
    while {$outer_high + $piece_gap + 5 * $dbu <= $w1} {
        set piece_high [expr {min($w1, $outer_high + $piece_gap + $piece_width)}]
        lappend pieces [list [expr {$outer_high + $piece_gap}] $piece_high]
        set outer_high $piece_high
    }
    while {$outer_low - $piece_gap - 5 * $dbu >= $w0} {
        set piece_low [expr {max($w0, $outer_low - $piece_gap - $piece_width)}]
        lappend pieces [list $piece_low [expr {$outer_low - $piece_gap}]]
        set outer_low $piece_low
    }

    # Draw the strap, and join it to the ring with a via array
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
        lassign $piece w0 w1
        set piece_index [lsearch $pieces $piece]
        set band_low [expr {$vertical ? [$band yMin] : [$band xMin]}]
        set band_high [expr {$vertical ? [$band yMax] : [$band xMax]}]
        set ring_low [expr {$vertical ? [$ring yMin] : [$ring xMin]}]
        set ring_high [expr {$vertical ? [$ring yMax] : [$ring xMax]}]
        set pad_side_low [expr {$near == $low}]
        if {$strap_layer ne $ring_layer} {
            set strap [side_box $vertical [expr {min($band_low, $ring_low)}] [expr {max($band_high, $ring_high)}] $w0 $w1]
            odb::dbSBox_create $swire $strap_layer {*}[lmap v {xMin yMin xMax yMax} { $strap $v }] STRIPE
        } else {
            # Land on the other top layer halfway between the pad and the ring
            set outer [expr {$pad_side_low ? $ring_low : $ring_high}]
            if {!$vertical} {
                foreach shape [dict get $ring_edges $side] {
                    set outer [expr {$pad_side_low ? min($outer, [$shape xMin]) : max($outer, [$shape xMax])}]
                }
            } else {
                foreach net_name {VDD VSS} {
                    foreach swire_ring [[$block findNet $net_name] getSWires] {
                        foreach shape [$swire_ring getWires] {
                            if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [$shape getTechLayer] ne $ring_layer} continue
                            if {[$shape xMin] > [$band xMin] || [$shape xMax] < [$band xMax]} continue
                            if {$pad_side_low && [$shape yMin] >= $near} { set outer [expr {min($outer, [$shape yMin])}] }
                            if {!$pad_side_low && [$shape yMax] <= $near} { set outer [expr {max($outer, [$shape yMax])}] }
                        }
                    }
                }
            }
            set step [expr {$strap_margin / 2}]
            set landing_low [expr {$pad_side_low ? $near + $step : $outer + $step}]
            set landing_high [expr {$pad_side_low ? $outer - $step : $near - $step}]
            set landing [side_box $vertical $landing_low $landing_high $w0 $w1]
            set first [side_box $vertical [expr {min($band_low, $landing_low)}] [expr {max($band_high, $landing_high)}] $w0 $w1]
            set second [side_box $vertical [expr {min($landing_low, $ring_low)}] [expr {max($landing_high, $ring_high)}] $w0 $w1]
            odb::dbSBox_create $swire $strap_layer {*}[lmap v {xMin yMin xMax yMax} { $first $v }] STRIPE
            odb::dbSBox_create $swire $cross_layer {*}[lmap v {xMin yMin xMax yMax} { $second $v }] STRIPE
            set via [top_via $block $tech $landing pad_landing_via_${strap_count}_$piece_index]
            odb::dbSBox_create $swire $via [expr {([$landing xMin] + [$landing xMax]) / 2}] \
                [expr {([$landing yMin] + [$landing yMax]) / 2}] STRIPE
        }
        set overlap [side_box $vertical $ring_low $ring_high $w0 $w1]
        set via [top_via $block $tech $overlap pad_strap_via_${strap_count}_$piece_index]
        odb::dbSBox_create $swire $via [expr {([$overlap xMin] + [$overlap xMax]) / 2}] \
            [expr {([$overlap yMin] + [$overlap yMax]) / 2}] STRIPE
    }
    puts "pad_straps: [$inst getName] strap in [llength $pieces] pieces"
    incr strap_count
}
puts "pad_straps: $strap_count core supply pads joined to the ring"
