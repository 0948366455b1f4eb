# Floorplan and scan check
set db_file $::env(CHECK_DB)
set outline_file $::env(CHECK_OUTLINE)
source flow/floorplan_settings.tcl
source flow/scan_settings.tcl
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr ::failures
    }
}
proc microns {value} { expr {$value / double($::dbu)} }

# Check the starting utilization against the outline
set record [dict create]
set stream [open $outline_file]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] >= 2} { dict set record [lindex $line 0] [lrange $line 1 end] }
}
close $stream
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set start [expr {([dict get $record cell_area_um2] + $macro_area) / $core_area}]
verdict [expr {abs($start - $start_utilization) <= 0.005}] \
    [format "starting utilization %.2f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
set die [$block getDieArea]
verdict [expr {[$die dx] == [$die dy]}] [format "die %.1f x %.1f um is square" [microns [$die dx]] [microns [$die dy]]]
set recorded_core [dict get $record core_box_um]
verdict [expr {abs([microns [$core xMin]] - [lindex $recorded_core 0]) < 0.01
               && abs([microns [$core xMax]] - [lindex $recorded_core 2]) < 0.01}] "core matches the recorded outline"

# Check the macro strips: order from north to south and orientation
set previous_top 1e12
foreach strip $macro_strips {
    set name [lindex $strip 0]
    set orientation [lindex $strip 1]
    set tops {}
    foreach path [lrange $strip 2 end] {
        set pattern "^u_core\[./\][join $path {[./]}]\[./\]u_macro\$"
        set found [lmap inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} { set inst } else continue
        }]
        if {[llength $found] != 1} {
            verdict 0 "macro [join $path /] is found once"
            continue
        }
        set inst [lindex $found 0]
        verdict [expr {[$inst getOrient] eq $orientation}] \
            "[join $path /] faces [expr {$orientation eq "R0" ? "south" : "north"}] ([$inst getOrient])"
        lappend tops [microns [[$inst getBBox] yMax]]
    }
    if {[llength $tops]} {
        set top [tcl::mathfunc::max {*}$tops]
        verdict [expr {$top < $previous_top && [tcl::mathfunc::min {*}$tops] == $top}] \
            "the $name strip lies in one row below the strip before it"
        set previous_top [tcl::mathfunc::min {*}$tops]
    }
}

# Check that each macro lies in the core, on the manufacturing grid, and clear of the others
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set illegal 0
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid || ![$inst isPlaced]} {
        puts "check_floorplan:       [$inst getName] is off the core, off the grid or unplaced"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMax] > [$box2 xMin] && [$box xMin] < [$box2 xMax] && [$box yMax] > [$box2 yMin] && [$box yMin] < [$box2 yMax]} {
            puts "check_floorplan:       [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
verdict [expr {$illegal == 0 && [llength $macros] == 12}] "[llength $macros] macros placed legally, $illegal faults"

# Check that no cell stands in a macro's halo
set keep_outs [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    macro_keep_out $inst $macro_halo $macro_pin_halo $dbu
}]
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} { puts "check_floorplan:       [$inst getName] lies in a macro's halo" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells in the macros' halos ($macro_halo um, $macro_pin_halo um on the pin edge)"

# Check each port's pad side
proc pad_side {block inst} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set width [$die dx]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$width - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set wrong_side 0
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match *_RING [$bterm getName]]} continue
    incr port_count
    set port [$bterm getName]
    regsub {\[(\d+)\]$} $port {_\1} pad_name
    set pad [$block findInst u_pad_$pad_name]
    if {$pad eq "NULL"} {
        verdict 0 "port $port has its pad u_pad_$pad_name"
        continue
    }
    set side [pad_side $block $pad]
    set allowed {}
    dict for {name patterns} $pad_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { lappend allowed $name }
        }
    }
    if {$side ni $allowed} {
        puts "check_floorplan:       $port is on the $side side, not on [join $allowed { or }]"
        incr wrong_side
    }
}
verdict [expr {$wrong_side == 0}] "$port_count ports on their sides, $wrong_side misplaced"

# Check that the north side's sensor pads adjoin the west side, and that no two pads abut
set north_sensor {}
set north_other {}
set abutting 0
foreach side {west north east south} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[string match u_pad_* [$inst getName]] && [pad_side $block $inst] eq $side} { lappend pads $inst }
    }
    set vertical [expr {$side in {west east}}]
    set spans [lsort -integer -index 0 [lmap inst $pads {
        set box [$inst getBBox]
        if {$vertical} { list [$box yMin] [$box yMax] [$inst getName] } else { list [$box xMin] [$box xMax] [$inst getName] }
    }]]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        if {[lindex $spans $index 0] <= [lindex $spans [expr {$index - 1}] 1]} {
            puts "check_floorplan:       [lindex $spans $index 2] abuts [lindex $spans [expr {$index - 1}] 2]"
            incr abutting
        }
    }
    if {$side eq "north"} {
        foreach span $spans {
            if {[string match u_pad_sensor_* [lindex $span 2]]} { lappend north_sensor [lindex $span 0] } else { lappend north_other [lindex $span 0] }
        }
    }
}
verdict [expr {$abutting == 0}] "$abutting pads abut another pad without a filler"
verdict [expr {[llength $north_sensor] == 0 || [tcl::mathfunc::max {*}$north_sensor] < [tcl::mathfunc::min {*}$north_other]}] \
    "the north side's [llength $north_sensor] sensor pads lie west of its other pads"

# Check that each forwarded clock stands among its data pads
foreach {clock data} {sensor_clk sensor_data_* event_clk event_data_*} {
    set clock_pad [$block findInst u_pad_$clock]
    set side [pad_side $block $clock_pad]
    set vertical [expr {$side in {west east}}]
    set clock_box [$clock_pad getBBox]
    set clock_at [expr {$vertical ? [$clock_box yMin] : [$clock_box xMin]}]
    set before 0
    set after 0
    foreach inst [$block getInsts] {
        if {![string match u_pad_$data [$inst getName]] || [pad_side $block $inst] ne $side} continue
        set box [$inst getBBox]
        if {($vertical ? [$box yMin] : [$box xMin]) < $clock_at} { incr before } else { incr after }
    }
    verdict [expr {$before > 0 && $after > 0}] "$clock has $before data pads on one side and $after on the other"
}

# Sinks of a net, seen through the buffers and inverter pairs that repair put in
proc sinks_through_buffers {net} {
    set sinks {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets end] net inverted
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets [list $out $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets [list $out [expr {!$inverted}]] }
            } elseif {!$inverted} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Trace each scan chain from its sensor pad to its event pad
set first_stage_ends 0
set lengths {}
set chained [dict create]
set mode_sinks [sinks_through_buffers [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[$block findInst u_pad_sensor_data_$chain] findITerm p2c] getNet]
    set length 0
    set last ""
    set mux_found 0
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [sinks_through_buffers $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" && ![dict exists $chained $inst]} { set next $inst }
            if {$pin eq "A1" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
                set pad_input [[$block findInst u_pad_event_data_$chain] findITerm c2p]
                set out [[$inst findITerm X] getNet]
                set pad_side_sinks [sinks_through_buffers $out]
                if {$pad_input in $pad_side_sinks && [$inst findITerm S] in $mode_sinks} { set mux_found 1 }
            }
        }
        if {$next eq ""} break
        dict set chained $next $chain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    verdict $mux_found "chain $chain runs from sensor_data\[$chain\] through $length flops to event_data\[$chain\]"
    if {$last ne ""} {
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [$last getName]]} {
                puts "check_floorplan:       chain $chain ends on [$last getName]"
                incr first_stage_ends
            }
        }
    }
    lappend lengths $length
}
set flops 0
set unchained 0
set spare_flops 0
set enable_net [[[$block findInst u_pad_test_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    # An unused spare flip-flop of release 1.3 (spare_<group>_<cell>) stands outside the chains with its scan enable
    # on a tie-low cell; a spare whose scan enable is on anything else counts like any other flip-flop
    if {[string match spare_* [$inst getName]] && ![dict exists $chained $inst]} {
        set sce [[$inst findITerm SCE] getNet]
        set driver [expr {$sce eq "NULL" ? "NULL" : [$sce getFirstOutput]}]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            incr spare_flops
            continue
        }
    }
    incr flops
    if {![dict exists $chained $inst]} { incr unchained }
}
if {$spare_flops} {
    puts "check_floorplan:       $spare_flops unused spare flops stand outside the chains, their scan enables tied low"
}
verdict [expr {[llength $lengths] == $chain_count}] "[llength $lengths] chains against $chain_count"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
verdict [expr {$unchained == 0 && $flops > 0}] "$flops scan flops, $unchained outside the chains"
verdict [expr {$first_stage_ends == 0}] "no chain ends on a synchronizer's first stage"

# Check the scan enable tree: no net of it drives more than its fanout
set widest 0
set stack [list $enable_net]
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
            set out [[lindex [lmap i [$inst getITerms] { if {[$i isOutputSignal]} { set i } else continue }] 0] getNet]
            if {$out ne "NULL"} { lappend stack $out }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict [expr {$widest <= $scan_enable_fanout}] "the scan enable tree drives at most $widest loads a net"

# Check the TopMetal2 spacing rule: 5 um between lines wider than 5 um that run side by side for over 50 um
set wide_lines {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
            if {min([$shape dx], [$shape dy]) > 5 * $dbu} {
                lappend wide_lines [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
            }
        }
    }
}
set too_close 0
set count [llength $wide_lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $wide_lines $i] ax0 ay0 ax1 ay1 anet
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $wide_lines $j] bx0 by0 bx1 by1 bnet
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        # Side by side along x: overlapping in x by over 50 um, apart in y by a gap under 5 um
        if {($run_x > 50 * $dbu && $gap_y > 0 && $gap_y < 5 * $dbu) || ($run_y > 50 * $dbu && $gap_x > 0 && $gap_x < 5 * $dbu)} {
            if {$too_close < 5} { puts "check_floorplan:       TopMetal2 of $anet and $bnet too close near [microns $ax0] [microns $ay0]" }
            incr too_close
        }
    }
}
verdict [expr {$too_close == 0 && $count > 0}] "$count wide TopMetal2 lines, $too_close pairs closer than 5 um over 50 um"

# Check that sign-off feeds each supply at its pads' straps
set stream [open signoff/pipit.toml]
set configuration [read $stream]
close $stream
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set listed {}
    if {[regexp "sources\\.$net_name = \\\[(\[^=\]*)\\\]\n" $configuration all text]} {
        foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $text] {
            lappend listed [format "%s %.2f %.2f" $layer $x $y]
        }
    }
    set built {}
    set net [$block findNet $net_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pad [$inst getBBox]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {TopMetal1 TopMetal2}} continue
                if {[$shape xMax] <= [$pad xMin] || [$shape xMin] >= [$pad xMax] || [$shape yMax] <= [$pad yMin]
                    || [$shape yMin] >= [$pad yMax]} continue
                set x [expr {(max([$shape xMin], [$pad xMin]) + min([$shape xMax], [$pad xMax])) / 2.0 / $dbu}]
                set y [expr {(max([$shape yMin], [$pad yMin]) + min([$shape yMax], [$pad yMax])) / 2.0 / $dbu}]
                lappend built [format "%s %.2f %.2f" $layer $x $y]
            }
        }
    }
    set matched [expr {[llength $built] > 0 && [lsort $built] eq [lsort $listed]}]
    if {!$matched} {
        puts "check_floorplan:       the layout feeds $net_name at: [join [lmap point $built { format {["%s", %s, %s]} {*}$point }] {, }]"
    }
    verdict $matched "sign-off's [llength $listed] $net_name sources lie on the [llength $built] pads' straps"
}

# Check the signal layers in the flow's settings and on the wires
set top_layer ""
foreach script [glob flow/*.tcl] {
    set text [read [set stream [open $script]]]
    close $stream
    foreach {all low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)-(\S+)} $text] {
        lappend top_layer $high
    }
}
verdict [expr {[llength $top_layer] > 0 && [lsort -unique $top_layer] eq "Metal5"}] \
    "the flow routes signals up to [join [lsort -unique $top_layer] {, }]"
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} { incr high_wires }
    }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wires above Metal5"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
