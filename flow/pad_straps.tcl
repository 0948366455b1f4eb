# Straps from the core supply pads to the core ring

# Find the layers
# The pads' core supply pins stop 2 um short of the edge that faces the core, so pdngen's own pad connection finds
# none of them. Each pad gets a TopMetal1 strap from its pin band. On the north and south sides it runs across the
# TopMetal2 ring to its net's wire. On the east and west sides the ring is TopMetal1 too, so the strap stops short of
# the ring and TopMetal2 carries on across the other net's wire.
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
    set strap_layer $top1
    set ring_layer [expr {$vertical ? $top2 : $top1}]

    # Find the pin's band on the strap layer, in die coordinates
    set transform [$inst getTransform]
    set band ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $strap_layer} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            # Take the band nearest the core: the pad's other shapes of this pin face the bond pad
            set pad_box [$inst getBBox]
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

    # Draw the strap from the band across the ring wire, and join them with a via array
    set swire [odb::dbSWire_create $net ROUTED]
    if {$vertical} {
        set x0 [expr {[$band xMin] + $strap_margin}]
        set x1 [expr {[$band xMax] - $strap_margin}]
        odb::dbSBox_create $swire $top1 $x0 [expr {min([$band yMin], [$ring yMin])}] \
            $x1 [expr {max([$band yMax], [$ring yMax])}] STRIPE
        set overlap [odb::Rect]
        $overlap init $x0 [$ring yMin] $x1 [$ring yMax]
    } else {
        # Land on TopMetal2 halfway between the pad and the ring
        set y0 [expr {[$band yMin] + $strap_margin}]
        set y1 [expr {[$band yMax] - $strap_margin}]
        set pad_box [$inst getBBox]
        if {$side eq "west"} {
            set edge [$pad_box xMax]
            set outer [tcl::mathfunc::min {*}[lmap wire [dict get $ring_edges $side] { $wire xMin }]]
            set landing [odb::Rect]
            $landing init [expr {$edge + $strap_margin / 5}] $y0 [expr {$outer - $strap_margin / 5}] $y1
            odb::dbSBox_create $swire $top1 [$band xMin] $y0 [$landing xMax] $y1 STRIPE
            odb::dbSBox_create $swire $top2 [$landing xMin] $y0 [$ring xMax] $y1 STRIPE
        } else {
            set edge [$pad_box xMin]
            set outer [tcl::mathfunc::max {*}[lmap wire [dict get $ring_edges $side] { $wire xMax }]]
            set landing [odb::Rect]
            $landing init [expr {$outer + $strap_margin / 5}] $y0 [expr {$edge - $strap_margin / 5}] $y1
            odb::dbSBox_create $swire $top1 [$landing xMin] $y0 [$band xMax] $y1 STRIPE
            odb::dbSBox_create $swire $top2 [$ring xMin] $y0 [$landing xMax] $y1 STRIPE
        }
        set via [top_via $block $tech $landing pad_landing_via_$strap_count]
        odb::dbSBox_create $swire $via [expr {([$landing xMin] + [$landing xMax]) / 2}] \
            [expr {([$landing yMin] + [$landing yMax]) / 2}] STRIPE
        set overlap [odb::Rect]
        $overlap init [$ring xMin] $y0 [$ring xMax] $y1
    }
    set via [top_via $block $tech $overlap pad_strap_via_$strap_count]
    odb::dbSBox_create $swire $via [expr {([$overlap xMin] + [$overlap xMax]) / 2}] \
        [expr {([$overlap yMin] + [$overlap yMax]) / 2}] STRIPE
    incr strap_count
}
puts "pad_straps: $strap_count core supply pads joined to the ring"
