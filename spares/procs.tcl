# Procedures of release 1.3's spare stages: logic cells, the spare group, coverage and the tie wiring's record
#
# Each stage sources this file after reading its database and opening its record as ::report. It builds on release
# 1.2's procedures (eco/eco_procs.tcl: the database handles, the fillers by row and their runs, center and loads),
# which it sources first, and gives the records a prefix of their own.
source [file join [file dirname [file normalize [info script]]] .. eco eco_procs.tcl]

proc note {text} {
    puts "spares: $text"
    puts $::report $text
}

# A box {x0 y0 x1 y1} grown to hold a database box; an empty string is no box yet
proc box_union {box dbbox} {
    if {$box eq ""} {
        return [list [$dbbox xMin] [$dbbox yMin] [$dbbox xMax] [$dbbox yMax]]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, [$dbbox xMin])}] [expr {min($y0, [$dbbox yMin])}] \
        [expr {max($x1, [$dbbox xMax])}] [expr {max($y1, [$dbbox yMax])}]]
}

# The spare group of the plan: each cell and how many of it. Groups along a macro's pin row hold more delay cells.
set group_cells {
    {sg13g2_sdfrbpq_1 2} {sg13g2_mux2_1 1} {sg13g2_dlygate4sd3_1 2} {sg13g2_xor2_1 1} {sg13g2_buf_4 1}
    {sg13g2_and2_1 1} {sg13g2_or2_1 1} {sg13g2_a21oi_1 1} {sg13g2_o21ai_1 1} {sg13g2_inv_2 2} {sg13g2_nand2_1 2}
    {sg13g2_nor2_1 2} {sg13g2_antennanp 2}
}
set macro_extra_delay_cells 4
set tie_fanout 8
# Reach of a group, by the plan: every logic cell within 200 um of a group's nearest cell (Manhattan, origin to
# origin), and each lane's event-register clock gate within 100 um
set cover_um 200
set gate_cover_um 100

# ---------------------------------------------------------------------------------------------------------------
# Clear sites: runs of fillers with no wire or via of any signal net on Metal1, Via1, Metal2 or Via2 above them
#
# A spare's pins are reached from Metal2 through Via1, and its tie wires run on Metal1 and Metal2. Where another net's
# Metal2 crosses a filler run, a cell put there has pins that no tie wire can reach without a short, so only the
# parts of the runs that are clear of such shapes, one site away from them, are taken.

proc index_clear_runs {} {
    index_fillers
    # Shapes of signal nets on the lower layers, by the rows that they meet
    set base [tcl::mathfunc::min {*}[dict keys $::rows]]
    set blocked [dict create]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                if {![regexp {^Via[12]} [[$shape getTechVia] getName]]} continue
            } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
            set first [expr {max(0, ([$shape yMin] - $base) / $::row_height)}]
            set last [expr {([$shape yMax] - 1 - $base) / $::row_height}]
            for {set k $first} {$k <= $last} {incr k} {
                set y [expr {$base + $k * $::row_height}]
                if {![dict exists $::rows $y]} continue
                dict lappend blocked $y [list [expr {[$shape xMin] - $::site_width}] \
                    [expr {[$shape xMax] + $::site_width}]]
            }
        }
    }
    set ::clear_runs [dict create]
    set total 0
    foreach y [dict keys $::row_fillers] {
        set cuts [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
        set runs [filler_runs $y]
        set clear {}
        foreach run $runs {
            lassign $run a b
            set pos $a
            foreach cut $cuts {
                lassign $cut s e
                if {$e <= $pos} continue
                if {$s >= $b} break
                if {$s > $pos} { lappend clear [list $pos $s] }
                set pos [expr {max($pos, $e)}]
            }
            if {$pos < $b} { lappend clear [list $pos $b] }
        }
        dict set ::clear_runs $y $clear
        foreach run $clear { incr total [expr {[lindex $run 1] - [lindex $run 0]}] }
    }
    note [format "placement: %.0f um of clear filler runs in %d rows" [expr {$total / double($::dbu)}] \
        [dict size $::clear_runs]]
}

# The clear run nearest to a point that holds a block of the given width, among the given runs: {distance row_y x},
# with the distance from the point to the block's centre in database units, or an empty list
proc find_block {runs width x y} {
    set best ""
    set by_distance [lsort -real -index 1 [lmap row_y [dict keys $runs] {
        list $row_y [expr {abs($row_y + $::row_height / 2 - $y)}]
    }]]
    foreach entry $by_distance {
        lassign $entry row_y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        lassign [[dict get $::rows $row_y] getOrigin] origin_x
        foreach run [dict get $runs $row_y] {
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
    return $best
}

# The runs with a block taken out of one row: the run is split around it, and what a filler left partly free beside
# the block stays free and clear
proc take_block {runs row_y x0 x1} {
    set kept {}
    foreach run [dict get $runs $row_y] {
        lassign $run a b
        if {$b <= $x0 || $a >= $x1} {
            lappend kept $run
            continue
        }
        if {$a < $x0} { lappend kept [list $a $x0] }
        if {$b > $x1} { lappend kept [list $x1 $b] }
    }
    dict set runs $row_y $kept
    return $runs
}

proc masters_width {masters} {
    set width 0
    foreach master $masters { incr width [[$::db findMaster $master] getWidth] }
    return $width
}

# Place new cells side by side, in the given order, where find_block put them; take out the fillers under them and
# give their count
proc commit_block {insts row_y cx} {
    set end $cx
    foreach inst $insts { incr end [[$inst getMaster] getWidth] }
    set kept {}
    set removed 0
    foreach filler [dict get $::row_fillers $row_y] {
        lassign $filler f0 f1 filler_inst
        if {$f1 > $cx && $f0 < $end} {
            odb::dbInst_destroy $filler_inst
            incr removed
            continue
        }
        lappend kept $filler
    }
    dict set ::row_fillers $row_y $kept
    set ::clear_runs [take_block $::clear_runs $row_y $cx $end]
    incr ::fillers_removed $removed
    set row [dict get $::rows $row_y]
    set at $cx
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
        incr at [[$inst getMaster] getWidth]
    }
    return $removed
}

# Logic cells: the core cells that do the design's work, without fillers, diodes, tie cells and spares
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    set name [$master getName]
    if {[string match sg13g2_tie* $name] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        return 0
    }
    return [expr {![string match spare_* [$inst getName]]}]
}

proc origin {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Manhattan distance from a point to the nearest of a group's cells, in database units
proc group_distance {group x y} {
    set best ""
    foreach position [dict get $group positions] {
        lassign $position gx gy
        set d [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# The input pins of a cell that a spare ties: every signal input
proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        lappend pins $iterm
    }
    return $pins
}

# ---------------------------------------------------------------------------------------------------------------
# The tie wiring's record, written by the scratch session and read by the final stage
#
# Each net's wire as its decoder gives it, one operation a line: path LAYER TYPE, junction ID TYPE, short ID TYPE,
# point X Y ID, point_ext X Y EXT ID, tech_via NAME ID, rect DX1 DY1 DX2 DY2. IDs are the decoder's junction ids,
# which the encoder maps to its own.

proc write_wire {stream net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "spares: tie net [$net getName] has no wire"
    }
    puts $stream "net [$net getName]"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH} {
            puts $stream "path [[$decoder getLayer] getName] [$decoder getWireType]"
            if {[$decoder getRule] ne "NULL"} { error "spares: [$net getName] has a non-default rule" }
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            puts $stream "junction [$decoder getJunctionValue] [$decoder getWireType]"
        } elseif {$op == $::odb::dbWireDecoder_SHORT} {
            puts $stream "short [$decoder getJunctionValue] [$decoder getWireType]"
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            puts $stream "point [$decoder getPoint] [$decoder getJunctionId]"
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            puts $stream "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            puts $stream "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]"
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            puts $stream "rect [$decoder getRect]"
        } elseif {$op == $::odb::dbWireDecoder_ITERM || $op == $::odb::dbWireDecoder_BTERM} {
            # The pins that a wire reaches are found again from the shapes; DEF does not hold them either
        } else {
            error "spares: [$net getName] has a wire operation ($op) that the record does not carry"
        }
    }
    puts $stream "end"
}

# Read the record and give each named net its wire; every net in the list must have one
proc read_wires {path nets} {
    set tech [$::db getTech]
    set stream [open $path]
    set encoder ""
    set done [dict create]
    while {[gets $stream line] >= 0} {
        set words [split $line]
        switch -- [lindex $words 0] {
            net {
                set net [$::block findNet [lindex $words 1]]
                if {$net eq "NULL"} { error "spares: the wire record names a net [lindex $words 1] that is not here" }
                if {[$net getWire] ne "NULL"} { error "spares: [$net getName] has a wire already" }
                set encoder [odb::dbWireEncoder]
                $encoder begin [odb::dbWire_create $net]
                set ids [dict create]
                dict set done [$net getName] 1
            }
            path {
                $encoder newPath [$tech findLayer [lindex $words 1]] [lindex $words 2]
            }
            junction {
                $encoder newPath [dict get $ids [lindex $words 1]] [lindex $words 2]
            }
            short {
                $encoder newPathShort [dict get $ids [lindex $words 1]] [lindex $words 2]
            }
            point {
                lassign $words - x y id
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $words - x y ext id
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            tech_via {
                set via [$tech findVia [lindex $words 1]]
                if {$via eq "NULL"} { error "spares: no via [lindex $words 1]" }
                dict set ids [lindex $words 2] [$encoder addTechVia $via]
            }
            rect {
                lassign $words - x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            }
            end {
                $encoder end
                set encoder ""
            }
            default {
                error "spares: the wire record has a line that it cannot read: $line"
            }
        }
    }
    close $stream
    foreach net $nets {
        if {![dict exists $done [$net getName]]} {
            error "spares: the wire record has no wire for [$net getName]"
        }
    }
    return [dict size $done]
}
