# Clock trees and timing repair
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/6_place.odb
read_libraries
read_function_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cells of the clock network by their instance paths
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no instance $name"
    }
    return $inst
}

# Move a cell to a place in microns, for the legalizer to settle
proc move_to {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Find the middle channel between the 512x32 strip and lane 0's odd strip
set narrow_top [[[find_inst $block u_core.u_lane0.u_bank_even.u_sram_ext.u_macro] getBBox] yMax]
set lane0_bottom [[[find_inst $block u_core.u_lane0.u_bank_odd.u_sram_lo.u_macro] getBBox] yMin]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_low [expr {$narrow_top / double($dbu) + 20.0}]
set middle_high [expr {$lane0_bottom / double($dbu) - 20.0}]
puts [format "cts: middle channel from %.1f to %.1f um" $middle_low $middle_high]

# Put the link clock multiplexer beside the sensor_clk pad
# The sensor capture flops stand at the west pads and take their clock from this multiplexer. Placed by the pad, their
# clock stays short, so that inputs with no minimum delay need few hold cells.
set sensor_pad [[find_inst $block u_pad_sensor_clk] getBBox]
set link_mux [find_inst $block u_core.u_clocks.u_mux_link.u_cell]
move_to $link_mux [expr {[$core xMin] / double($dbu) + 5.0}] \
    [expr {([$sensor_pad yMin] + [$sensor_pad yMax]) / 2.0 / $dbu}]

# Put the event_clk buffer beside its pad, among the event data pads
set event_pad [[find_inst $block u_pad_event_clk] getBBox]
set event_buffer [find_inst $block u_event_clk_buffer.u_cell]
move_to $event_buffer [expr {[$core xMax] / double($dbu) - 20.0}] \
    [expr {([$event_pad yMin] + [$event_pad yMax]) / 2.0 / $dbu}]

# Put the lane gates at the core's centre, one at each side of the middle channel
# Each lane's tree starts at its gate. Set 250 um apart, the first buffers of the two trees don't crowd one spot.
move_to [find_inst $block u_core.u_clocks.u_gate_lane0.u_cell] $centre_x $middle_high
move_to [find_inst $block u_core.u_clocks.u_gate_lane1.u_cell] $centre_x $middle_low
move_to [find_inst $block u_core.u_clocks.u_gate_regs.u_cell] [expr {$centre_x - 60.0}] \
    [expr {($middle_low + $middle_high) / 2.0}]
move_to [find_inst $block u_core.u_clocks.u_gate_bist.u_cell] [expr {$centre_x + 60.0}] \
    [expr {($middle_low + $middle_high) / 2.0}]
detailed_placement
check_placement

# Take the SRAMs' clock pins off the lane clocks until the register trees stand
# Left on, the tree builder gives the macros a tree of their own, clocked apart from the flip-flops at their pins.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks [list $inst $pin [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macros taken off their clocks"

# Build the trees
# The Liberty's fanout limit of 8 holds on the clock too, so clusters have at most 8 sinks. The skew bound keeps the
# port registers within sign-off's reach of their mean arrival.
set max_clock_slew 0.25
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 160 -max_slew $max_clock_slew -max_skew 0.20 -apply_ndr none
report_cts

# Hang each SRAM on the net ahead of the leaf buffer that clocks its read data flip-flops
# The macro then sees its clock one buffer before those flops, which helps both the read path and the hold of its
# inputs, and stays on the register tree.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set clock_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set macro_index 0
foreach inst [lsort -unique [lmap entry $macro_clocks { lindex $entry 0 }]] {
    set flop ""
    set nets [list [[$inst findITerm A_DOUT[0]] getNet]]
    while {$flop eq "" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            if {$name eq "D"} {
                set flop [$iterm getInst]
            } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {$flop eq ""} {
        error "cts: no read data flip-flop on [$inst getName]/A_DOUT\[0\]"
    }
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf $iterm }
    }
    set parent [[[$leaf getInst] findITerm A] getNet]
    set loads [expr {[llength [$parent getITerms]] - 1}]
    if {$loads + 1 > 8} {
        error "cts: [$parent getName] has $loads loads, no room for [$inst getName]"
    }

    # Take an inverter where the leaf inverts, so that the macro keeps the flops' edge
    if {[string match sg13g2_inv_* [[[$leaf getInst] getMaster] getName]]} {
        set buffer [odb::dbInst_create $block $clock_inverter macro_clock_buffer_$macro_index]
        set output Y
    } else {
        set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$macro_index]
        set output X
    }
    set net [odb::dbNet_create $block macro_clock_$macro_index]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm $output] connect $net
    [$inst findITerm A_CLK] connect $net
    [$inst findITerm A_BIST_CLK] connect $net
    $net setSigType CLOCK
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked from [$parent getName] ($loads loads before)"
    incr macro_index
}
global_connect
detailed_placement

# Time every mode at both corners on the built trees
read_mode_scenes
estimate_parasitics -placement
report_scenes cts_before_repair

# Repair slews, then setup, then hold with margin
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at sign-off.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

# Report the trees and the timing
report_clock_latency -digits 3
report_clock_skew -digits 3
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count clock buffers by place, to see that none crowd one spot
set bin 50.0
set counts [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    dict incr counts "[expr {int($x / $dbu / $bin)}] [expr {int($y / $dbu / $bin)}]"
    incr clock_cells
}
set crowded [lsort -stride 2 -index 1 -integer -decreasing $counts]
puts "cts: $clock_cells clock buffers; most in one ${bin} um square: [lindex $crowded 1] at\
 [lmap v [lindex $crowded 0] { expr {$v * $bin} }] um"

report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end > $::env(RESULTS)/7_cts_setup.rpt
report_checks -path_delay max -scenes func_slow -digits 3 >> $::env(RESULTS)/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/7_cts_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/7_cts_hold.rpt
save_stage 7_cts
