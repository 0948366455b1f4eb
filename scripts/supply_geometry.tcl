# Supply wires, vias and macro pins of a layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_OUT) w]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }
}

# Count the cuts of a via from its parameters, else from its drawn boxes
proc via_cuts {via} {
    if {![catch {$via hasParams} has] && $has} {
        set params [$via getViaParams]
        return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }
    set cuts 0
    set layer ""
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$box getTechLayer] getName]
        }
    }
    return [list $layer $cuts]
}

# Write every supply net's special wires and vias
set wires 0
set vias 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [via_cuts $via] layer cuts
                puts $out [join [list via $name $layer {*}[microns $box] $cuts \
                                     [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \t]
                incr vias
            } else {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
                incr wires
            }
        }
    }
}

# Place a master's box by the instance's orientation
proc placed {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set points {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch [$inst getOrient] {
            R0 { lappend points $x $y }
            R90 { lappend points [expr {$h - $y}] $x }
            R180 { lappend points [expr {$w - $x}] [expr {$h - $y}] }
            R270 { lappend points $y [expr {$w - $x}] }
            MY { lappend points [expr {$w - $x}] $y }
            MX { lappend points $x [expr {$h - $y}] }
            MYR90 { lappend points [expr {$h - $y}] [expr {$w - $x}] }
            MXR90 { lappend points $y $x }
        }
    }
    lassign $points ax ay bx by
    set box [$inst getBBox]
    lmap value [list [expr {min($ax, $bx) + [$box xMin]}] [expr {min($ay, $by) + [$box yMin]}] \
                    [expr {max($ax, $bx) + [$box xMin]}] [expr {max($ay, $by) + [$box yMin]}]] { expr {$value / $::dbu} }
}

# Write the supply pins of every cell, macro and pad, on which the solver also places nodes
# A standard cell's own pins are marked apart: their current rating is the library's, not the grid's.
set pins 0
foreach inst [$block getInsts] {
    set kind [expr {[string match CORE* [[$inst getMaster] getType]] ? "cellpin" : "pin"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set corners [placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                puts $out [join [list $kind $net [[$box getTechLayer] getName] {*}$corners] \t]
                incr pins
            }
        }
    }
}
# Write the supply nets' block pins
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [join [list pin [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
                incr pins
            }
        }
    }
}
close $out
puts "supply_geometry: $wires wires, $vias vias, $pins pin shapes"
if {!$wires || !$vias} {
    puts "supply_geometry: FAIL the layout has no supply wiring"
    exit 1
}
