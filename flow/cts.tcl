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

# Net that a cell drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "cts: [$inst getName] drives nothing"
}

# Corners of a trunk's path, cut into steps of at most 280 um
# Buffers of the largest size that far apart carry a clock across the die in about 0.15 ns a step, where the tree
# builder's small cells took three times as long.
proc trunk_points {corners} {
    set points {}
    lassign [lindex $corners 0] x0 y0
    foreach corner [lrange $corners 1 end] {
        lassign $corner x1 y1
        set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 280.0)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
                                [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
        }
        lassign $corner x0 y0
    }
    return $points
}

# Lay a chain of strong clock buffers on points, and return the last net with the buffers
proc lay_trunk {net points prefix {cell sg13g2_buf_16}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffers {}
    set index 0
    foreach point $points {
        set repeater [odb::dbInst_create $block $master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_${index}_out]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        move_to $repeater {*}$point
        lappend buffers $repeater
        set net $output
        incr index
    }
    return [list $net $buffers]
}

# Find the lane channels, each between its lane's two strips
proc macro_box {block path} {
    return [[find_inst $block u_core.$path.u_macro] getBBox]
}
set core [$block getCoreArea]
set lane0_low [[macro_box $block u_lane0.u_bank_odd.u_sram_lo] yMax]
set lane0_high [[macro_box $block u_lane0.u_bank_even.u_sram_lo] yMin]
set lane1_low [[macro_box $block u_lane1.u_bank_odd.u_sram_lo] yMax]
set lane1_high [[macro_box $block u_lane1.u_bank_even.u_sram_lo] yMin]
set west_gap [expr {([$core xMin] + [[macro_box $block u_lane0.u_bank_odd.u_sram_lo] xMin]) / 2.0 / $dbu}]
set macro_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}] }
}
set east_gap [expr {($macro_east + [$core xMax]) / 2.0 / $dbu}]

# Put the link clock multiplexer beside the sensor_clk pad, next to the hub that feeds its test input
set sensor_pad [[find_inst $block u_pad_sensor_clk] getBBox]
set link_mux [find_inst $block u_core.u_clocks.u_mux_link.u_cell]
move_to $link_mux [expr {[$core xMin] / double($dbu) + 5.0}] \
    [expr {([$sensor_pad yMin] + [$sensor_pad yMax]) / 2.0 / $dbu}]

# Put the event_clk buffer beside its pad, among the event data pads
set event_pad [[find_inst $block u_pad_event_clk] getBBox]
set event_buffer [find_inst $block u_event_clk_buffer.u_cell]
move_to $event_buffer [expr {[$core xMax] / double($dbu) - 20.0}] \
    [expr {([$event_pad yMin] + [$event_pad yMax]) / 2.0 / $dbu}]

# Put the gates and the test multiplexers at the west gap, where the tree starts
# clk_core comes from its pad on the south edge up the gap west of the strips. A hub there drives the four gates and
# the test inputs of both multiplexers, and each lane's gate stands at the end of its own channel, so that the first
# buffers of the trees stand apart instead of crowding one spot.
set middle_y [expr {([[macro_box $block u_lane0.u_bank_odd.u_sram_lo] yMin] \
                     + [[macro_box $block u_lane0.u_bank_even.u_sram_ext] yMax]) / 2.0 / $dbu}]
set lane0_y [expr {($lane0_low + $lane0_high) / 2.0 / $dbu}]
set lane1_y [expr {($lane1_low + $lane1_high) / 2.0 / $dbu}]
move_to [find_inst $block u_core.u_clocks.u_gate_lane0.u_cell] $west_gap $lane0_y
move_to [find_inst $block u_core.u_clocks.u_gate_lane1.u_cell] $west_gap $lane1_y
move_to [find_inst $block u_core.u_clocks.u_gate_regs.u_cell] [expr {$west_gap + 40.0}] [expr {$middle_y + 40.0}]
move_to [find_inst $block u_core.u_clocks.u_gate_bist.u_cell] [expr {$west_gap + 40.0}] [expr {$middle_y - 40.0}]
move_to [find_inst $block u_core.u_clocks.u_mux_spi.u_cell] [expr {$west_gap + 20.0}] [expr {$middle_y - 80.0}]

# Split clk_core at its pad into the hub and the root of the ungated registers
set db [ord::get_db]
set pad_net [[[find_inst $block u_pad_clk_core] findITerm p2c] getNet]
set hub [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_hub]
set hub_net [odb::dbNet_create $block clock_hub_out]
set core_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_core_root]
set core_net [odb::dbNet_create $block clock_core_root_out]
move_to $hub $west_gap $middle_y
move_to $core_root [expr {$west_gap + 60.0}] $middle_y
set gates [lmap name {lane0 lane1 regs bist} { find_inst $block u_core.u_clocks.u_gate_$name.u_cell }]

# Keep the output unit's storage gates apart from the ungated registers and the hub
# On the ungated tree they would move with every delay put in front of it, and the branches would never even out.
# On the hub, their tree across the die made the hub's other loads 1.7 ns later. They get a trunk of their own below.
set storage_gates [lmap name {u_queue0_gate u_queue1_gate u_fifo_gate} { find_inst $block u_core.u_output.$name.u_cell }]
set storage_pins {}
foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {$inst in $storage_gates} {
        lappend storage_pins $iterm
    } elseif {$inst in $gates} {
        $iterm connect $hub_net
    } else {
        $iterm connect $core_net
    }
}

# Lead clk_core from its pad to the hub through a trunk of strong buffers
# The tree builder drives such a run with small cells, which took 3 ns; buffers of the largest size every 280 um
# or less bring it under 1 ns. The trunk runs north into the lane 1 channel, west to the gap if the pad stands east of
# it, and up the gap.
# The first buffer stands at the core's edge above the pad, in the gap west of the strips, so that the pad drives a
# short wire. Under a strip the pad's wire ran round the macro, 0.08 pF, and its slew was 0.34 ns at the slow corner.
set pad_pin [[[find_inst $block u_pad_clk_core] findITerm p2c] getBBox]
set gap_east [expr {[[macro_box $block u_lane1.u_bank_odd.u_sram_lo] xMin] / double($dbu) - 20.0}]
set pad_x [expr {min(([$pad_pin xMin] + [$pad_pin xMax]) / 2.0 / $dbu, $gap_east)}]
set edge_y [expr {[$core yMin] / double($dbu) + 5.0}]
set trunk_y [expr {$lane1_low / double($dbu) + 15.0}]
set waypoints [list [list $pad_x $edge_y] [list $pad_x $trunk_y]]
set steps [expr {int(ceil(($pad_x - $west_gap) / 280.0))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend waypoints [list [expr {$pad_x - ($pad_x - $west_gap) * $step / $steps}] $trunk_y]
}
set steps [expr {int(ceil(($middle_y - $trunk_y) / 280.0))}]
for {set step 1} {$step < $steps} {incr step} {
    lappend waypoints [list $west_gap [expr {$trunk_y + ($middle_y - $trunk_y) * $step / $steps}]]
}
lassign [lay_trunk $pad_net $waypoints clock_trunk] trunk_net trunk
puts "cts: clk_core trunk of [llength $trunk] buffers from the pad to the hub"
[$hub findITerm A] connect $trunk_net
[$hub findITerm X] connect $hub_net
[$core_root findITerm A] connect $trunk_net
[$core_root findITerm X] connect $core_net
foreach net [list $hub_net $core_net] { $net setSigType CLOCK }

# Lead a second trunk from the first buffer to the storage gates
# It follows the main trunk up the west gap, 20 um beside it, and the middle channel east. Its buffers are half the
# largest size, since it runs every cycle and drives only the three gates, and the branches are evened out below.
set storage_x [expr {[tcl::mathop::+ {*}[lmap gate $storage_gates { lindex [$gate getLocation] 0 }]] \
                       / double([llength $storage_gates]) / $dbu}]
set storage_y [expr {$middle_y - 20.0}]
lassign [lay_trunk [output_net [lindex $trunk 0]] \
             [trunk_points [list [list $pad_x $edge_y] [list [expr {$west_gap + 20.0}] $edge_y] \
                                [list [expr {$west_gap + 20.0}] $storage_y] [list $storage_x $storage_y]]] \
             clock_output_trunk sg13g2_buf_8] storage_net storage_trunk
foreach iterm $storage_pins { $iterm connect $storage_net }
lappend trunk {*}$storage_trunk
puts "cts: storage gates fed by a trunk of [llength $storage_trunk] buffers"

# Feed the multiplexers' test inputs from the hub
# In shift mode the link and SPI registers then take clk_core a gate's delay ahead of the lanes, about where the
# ungated registers take it.
set test_muxes [list [find_inst $block u_core.u_clocks.u_mux_link.u_cell] [find_inst $block u_core.u_clocks.u_mux_spi.u_cell]]
foreach mux $test_muxes {
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $hub_net
}

# Give event_clk a trunk of its own from the sensor_clk pad
# Left on the pad's net, the link multiplexer beside the pad would be balanced against the far event_clk buffer.
set sensor_net [[[find_inst $block u_pad_sensor_clk] findITerm p2c] getNet]
set event_trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_event_trunk]
set event_net [odb::dbNet_create $block clock_event_trunk_out]
$event_net setSigType CLOCK
[$event_buffer findITerm A] disconnect
[$event_buffer findITerm A] connect $event_net
[$event_trunk findITerm A] connect $sensor_net
[$event_trunk findITerm X] connect $event_net
move_to $event_trunk [expr {[$core xMin] / double($dbu) + 5.0}] [expr {([$sensor_pad yMin] + [$sensor_pad yMax]) / 2.0 / $dbu - 10.0}]
lappend trunk $event_trunk

# Split the link clock at its multiplexer into a west and an east tree
# The sensor capture flops and the input FIFO's write side stand at the west end, the output FIFO's read side and the
# serializer at the east end. Sign-off holds a clock's port registers within 0.5 ns of their mean arrival, so the
# earlier tree is delayed below to meet the later one, and the sensor pins get their hold delay from repair.
set link_net [output_net $link_mux]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set link_roots {}
foreach side {west east} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_link_$side]
    set net [odb::dbNet_create $block clock_link_${side}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $link_net
    [$buffer findITerm X] connect $net
    move_to $buffer [expr {[$core xMin] / double($dbu) + 10.0}] [expr {([$sensor_pad yMin] + [$sensor_pad yMax]) / 2.0 / $dbu}]
    dict set link_roots $side [list $buffer $net]
}

# Carry the east tree's root across the die on a trunk through the middle channel
# Built by the tree builder, the east tree came 2.6 ns after the west one.
set east_root [lindex [dict get $link_roots east] 0]
set event_y 0.0
set event_count 0
foreach inst [$block getInsts] {
    if {[string match u_core.u_output.event_* [$inst getName]]} {
        set event_y [expr {$event_y + [lindex [$inst getLocation] 1] / double($dbu)}]
        incr event_count
    }
}
set points [trunk_points [list [list [expr {[$core xMin] / double($dbu) + 10.0}] $middle_y] [list $east_gap $middle_y] \
                              [list $east_gap [expr {$event_y / $event_count}]]]]
lassign [lay_trunk $link_net [lrange $points 0 end-1] clock_link_trunk] east_net link_trunk
[$east_root findITerm A] disconnect
[$east_root findITerm A] connect $east_net
move_to $east_root {*}[lindex $points end]
lappend trunk {*}$link_trunk

# Leave the input FIFO's storage gate on the multiplexer's output
# Below the west root it would come a whole tree later than the capture flops beside it.
set input_gate [find_inst $block u_core.u_input.u_fifo_gate.u_cell]
set link_counts [dict create west 0 east 0]
foreach iterm [$link_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clock_link_* [$inst getName]] || $inst eq $input_gate} continue
    set side [expr {[lindex [$inst getLocation] 0] < $core_middle ? "west" : "east"}]
    $iterm disconnect
    $iterm connect [lindex [dict get $link_roots $side] 1]
    dict incr link_counts $side
}
puts "cts: link clock split into [dict get $link_counts west] west and [dict get $link_counts east] east loads"
lappend trunk {*}[lmap side {west east} { lindex [dict get $link_roots $side] 0 }]

# Put a buffer between a clock net and all its loads, and return the buffer and its output net
proc buffer_loads {net name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    move_to $buffer $x $y
    return [list $buffer $output]
}

# Drive the multiplexer's loads through one buffer beside it
# The two roots, the storage gate and the delays in front of them made the multiplexer's slew 0.33 ns.
lassign [buffer_loads $link_net clock_link_root [expr {[$core xMin] / double($dbu) + 8.0}] \
             [expr {([$sensor_pad yMin] + [$sensor_pad yMax]) / 2.0 / $dbu + 8.0}]] link_root
lappend trunk $link_root

# Buffer spi_sclk at the core's edge above its pad, where its tree starts
set spi_pin [[[find_inst $block u_pad_spi_sclk] findITerm p2c] getBBox]
lassign [buffer_loads [[[find_inst $block u_pad_spi_sclk] findITerm p2c] getNet] clock_spi_pad \
             [expr {min(([$spi_pin xMin] + [$spi_pin xMax]) / 2.0 / $dbu, $gap_east)}] $edge_y] spi_buffer spi_net
lappend trunk $spi_buffer

# Find the read data flip-flop on an SRAM output pin
# The placement stage keeps its repairs off these nets, so each output drives one flip-flop's D pin and nothing else.
proc read_flop {iterm} {
    set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives no single flip-flop"
    }
    return [[lindex $loads 0] getInst]
}

# Put each SRAM's read data flip-flops at its output pins
# The read path allows no logic and little wire, and the output wires' charge counts as macro power. Left to the
# legalizer, flip-flops moved onto their pins spread up to 50 um off them (layout x39). A flip-flop is wider than two
# pin pitches, so they stand in the two rows nearest the pin edge, alternately, each with its D pin under its own pin.
# Overlaps within a row, where two macros meet, push the later flip-flop east.
proc pin_rows {block box edge x} {
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $x || [$row_box xMax] < $x} continue
        if {$edge eq "south" && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {$edge eq "north" && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    if {[llength $rows] < 2} { error "cts: fewer than two rows beside the pins at x [expr {$x / 1000.0}]" }
    return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $entry 1 }]
}
set d_offset [expr {round(2.33 * $dbu)}]
set pin_flops 0
set placed_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins {}
    set pin_sum 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
        set pin_sum [expr {$pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    if {![llength $pins]} continue
    set edge [expr {$pin_sum / [llength $pins] > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
    set index 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry x iterm
        set row [lindex [pin_rows $block $box $edge $x] [expr {$index % 2}]]
        set site [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set left [expr {[$row_box xMin] + round(double($x - $d_offset - [$row_box xMin]) / $site) * $site}]
        set flop [read_flop $iterm]
        lappend placed_flops [list [$row_box yMin] $left $flop [$row getOrient] [$row_box xMax]]
        incr index
        incr pin_flops
    }
}
set east_end -1
set last_y -1
foreach entry [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order == 0} { set order [expr {[lindex $a 1] - [lindex $b 1]}] }
    return $order
}}} $placed_flops] {
    lassign $entry y left flop orient row_end
    if {$y != $last_y} { set east_end -1 }
    set left [expr {max($left, $east_end)}]
    set width [[$flop getMaster] getWidth]
    if {$left + $width > $row_end} { error "cts: [$flop getName] runs past its row's end" }
    $flop setOrient $orient
    $flop setLocation $left $y
    $flop setPlacementStatus FIRM
    set east_end [expr {$left + $width}]
    set last_y $y
}
puts "cts: $pin_flops read data flip-flops placed in the two rows beside their macro pins"

# Put each word, entry and counter gate among the registers that it clocks
# The placer left word gates up to 180 um from their registers, where the tree builder puts the first buffer, and a
# gate of size 1 then drove that wire at 0.28 ns of slew (layout r24).
set named_gates [concat $gates $storage_gates [list [find_inst $block u_core.u_clocks.u_gate_serial.u_cell] \
                                                   [find_inst $block u_core.u_input.u_fifo_gate.u_cell]]]
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $named_gates} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    move_to $inst [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
    incr moved_gates
}
puts "cts: $moved_gates word, entry and counter gates moved among their registers"

detailed_placement
check_placement
# The read flip-flops stood firm while the other cells were legalized round them; later repairs may move them again
foreach entry $placed_flops { [lindex $entry 2] setPlacementStatus PLACED }
foreach inst [concat $gates $test_muxes $trunk [list $hub $core_root $link_mux $event_buffer]] {
    $inst setPlacementStatus FIRM
}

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

# Build a tree on each net of the clock network, from the pads and from each gate, multiplexer and hub
# Each tree is balanced alone, and the branches are evened out below. The Liberty's fanout limit of 8 holds on the
# clock too, so clusters have at most 8 sinks.
set tree_nets [list $hub_net $core_net $storage_net]
foreach name {u_pad_spi_sclk u_core.u_clocks.u_mux_spi.u_cell
              u_core.u_clocks.u_gate_lane0.u_cell u_core.u_clocks.u_gate_lane1.u_cell u_core.u_clocks.u_gate_regs.u_cell
              u_core.u_clocks.u_gate_bist.u_cell u_core.u_clocks.u_gate_serial.u_cell
              u_core.u_output.u_queue0_gate.u_cell u_core.u_output.u_queue1_gate.u_cell
              u_core.u_output.u_fifo_gate.u_cell u_core.u_input.u_fifo_gate.u_cell} {
    set inst [find_inst $block $name]
    if {$name eq "u_pad_spi_sclk"} {
        lappend tree_nets $spi_net
    } else {
        lappend tree_nets [output_net $inst]
    }
}
lappend tree_nets $event_net {*}[lmap side {west east} { lindex [dict get $link_roots $side] 1 }]

# Add the word and entry gates behind the storage gates
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [output_net $inst]
    if {$net ni $tree_nets} { lappend tree_nets $net }
}
puts "cts: trees on [llength $tree_nets] nets"
# Build to 0.2 ns, under the constraints' 0.225 ns, since the builder estimates wires that extraction later measures.
# The largest cells are left out: the trunks already cross the die, and below them the size-16 cells drew 2.4 mW of
# the tree's 7.8 mW over the power-virus window, for no slack that was needed.
set max_clock_slew 0.2
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 300 -max_slew $max_clock_slew -max_skew 0.30 \
    -apply_ndr none -no_tree_balance -no_gate_clones \
    -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
report_cts

# Put the first buffer of each small gate's tree beside the gate
# The builder puts it among the registers' clusters, and a gate of size 1 drove the 155 um to it at 0.2 ns of slew
# (layout r27). Beside the gate, the size-8 buffer drives that wire.
set roots_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst in $named_gates} continue
    set loads [lmap iterm [[output_net $inst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    set master [[$root getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
    lassign [$inst getLocation] x y
    move_to $root [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    incr roots_moved
}
puts "cts: $roots_moved first tree buffers moved beside their gates"

# Register clock pins below a net, through the tree's buffers, inverters and the gates behind gates
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend nets [output_net $inst]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [output_net $inst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

# Mean latest arrival of the clock at a branch's registers
proc mean_arrival {sinks} {
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# Put a chain of buffers in front of an input pin
proc delay_in_front {iterm count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm disconnect
    $iterm connect $net
}

# Even out the ungated registers and the branches behind the gates, by the slow corner
# Each tree is balanced alone, so the shorter branches get a chain of buffers in front until their registers'
# mean arrival meets that of the longest.
set branches [dict create core [list [$core_root findITerm A] [branch_sinks $core_net]]]
foreach gate [concat $gates $storage_gates] {
    dict set branches [lindex [split [$gate getName] .] 2] [list [$gate findITerm CLK] [branch_sinks [output_net $gate]]]
}
set buffer_delay 0.12
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict map {name branch} $branches { mean_arrival [lindex $branch 1] }]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "cts: round $round, mean arrivals [dict map {name value} $arrivals { format %.3f $value }]"
    set changed 0
    dict for {name arrival} $arrivals {
        set count [expr {int(round(($latest - $arrival) / $buffer_delay))}]
        if {$count < 1} continue
        delay_in_front [lindex [dict get $branches $name] 0] $count clock_delay_${name}_$round
        incr changed
    }
    if {!$changed} break
}

# Find the port registers of the link clock
proc registers_like {block pattern} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}
set capture_sinks [registers_like $block u_core.u_input.capture_*]
set event_sinks [registers_like $block u_core.u_output.event_*]

# Bring the capture flops and the event registers within 0.2 ns of each other
# Sign-off holds the port registers of a clock within 0.5 ns of their mean arrival. The delay goes in front of
# whichever tree is early.
estimate_parasitics -placement
set apart [expr {[mean_arrival $event_sinks] - [mean_arrival $capture_sinks]}]
set count [expr {int(round((abs($apart) - 0.2) / $buffer_delay))}]
set early [expr {$apart > 0 ? "west" : "east"}]
puts [format "cts: event registers %.3f ns after the capture flops, %d buffers ahead of the %s tree" $apart \
          [expr {max($count, 0)}] $early]
if {$count > 0} {
    delay_in_front [[lindex [dict get $link_roots $early] 0] findITerm A] $count clock_delay_port_$early
}

# Line the input FIFO's storage up with the capture flops
estimate_parasitics -placement
set storage_sinks [branch_sinks [output_net $input_gate]]
set apart [expr {[mean_arrival $capture_sinks] - [mean_arrival $storage_sinks]}]
set count [expr {int(round($apart / $buffer_delay))}]
puts [format "cts: input FIFO storage %.3f ns before the capture flops, %d buffers ahead of its gate" $apart \
          [expr {max($count, 0)}]]
if {$count > 0} {
    delay_in_front [$input_gate findITerm CLK] $count clock_delay_input_storage
}

# Bring the link registers to the core's arrival in both modes
# In shift mode every register is a port register of clk_core, held within 1.2 ns of the mean, so the link registers
# must come about when the core's do. In functional mode they are put there too, because the sensor pins' hold delay
# serves both modes, and a functional clock earlier than the shift clock left too little setup for that delay. The
# delay goes in front of the multiplexer's inputs: the functional one, and the test one that only shift mode uses.
# The shift-mode arrival is the hub's arrival at the test input plus the tree below the multiplexer.
proc shift_arrival {mux sinks} {
    set below [expr {[mean_arrival $sinks] - [get_property [get_pins [$mux getName]/A0] arrival_max_rise]}]
    return [expr {[get_property [get_pins [$mux getName]/A1] arrival_max_rise] + $below}]
}
estimate_parasitics -placement
set link_sinks [concat $capture_sinks $event_sinks]
set count [expr {int(round(($latest - [mean_arrival $link_sinks]) / $buffer_delay))}]
puts [format "cts: link registers at %.3f against %.3f, %d buffers ahead of the functional input" \
          [mean_arrival $link_sinks] $latest [expr {max($count, 0)}]]
if {$count > 0} {
    delay_in_front [$link_mux findITerm A0] $count clock_delay_link_func
}
set spi_mux [find_inst $block u_core.u_clocks.u_mux_spi.u_cell]
foreach entry [list [list $link_mux $link_sinks] [list $spi_mux [branch_sinks [output_net $spi_mux]]]] {
    lassign $entry mux sinks
    estimate_parasitics -placement
    set arrival [shift_arrival $mux $sinks]
    set count [expr {int(round(($latest - $arrival) / $buffer_delay))}]
    puts [format "cts: %s in shift mode %.3f against %.3f, %d buffers ahead" [$mux getName] $arrival $latest \
              [expr {max($count, 0)}]]
    if {$count <= 0} continue
    delay_in_front [$mux findITerm A1] $count clock_delay_test_[lindex [split [$mux getName] .] 2]
}

# Delay event_clk to the middle of the event bus's window
# The board captures the event bus on event_clk, so the forwarded clock is balanced against the serializer's
# registers by hand. A delay d on it moves the outputs' worst setup slack up by d and their worst hold slack down by d.
proc event_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach port [get_ports {event_valid event_first event_data[*]}] {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold [expr {min($hold, [get_property $port slack_min])}]
    }
    return [list $setup $hold]
}
estimate_parasitics -placement
lassign [event_slacks] setup hold
set count [expr {int(round(($hold - $setup) / 2.0 / $buffer_delay))}]
puts [format "cts: event bus setup slack %.3f, hold slack %.3f, %d buffers ahead of event_clk" $setup $hold [expr {max($count, 0)}]]
if {$count > 0} {
    delay_in_front [$event_buffer findITerm A] $count clock_delay_event
    estimate_parasitics -placement
    lassign [event_slacks] setup hold
    puts [format "cts: event bus setup slack %.3f, hold slack %.3f" $setup $hold]
}

# Clock the correlators' threshold and previous-window compare registers late
# Their inputs come through the widest path of the die, from the score registers across an SRAM strip, while their
# outputs had 0.79 ns of setup slack or more and their inputs 0.50 ns of hold slack at sign-off, with two buffers in
# front of each clock pin (layout r31). The metal fill then still took the inputs 4 ps under zero. Up to three buffers
# go in front of each, as many as leave its outputs 0.6 ns on the placement's estimate.
estimate_parasitics -placement
set compare_pins 0
set compare_buffers 0
foreach inst [$block getInsts] {
    # Tie cells take their register's name with a suffix: only the registers count
    if {![[$inst getMaster] isSequential] || \
        ![regexp {^u_core\.u_lane[01]\.u_correlator\.(above_high|below_low|above_previous|below_previous)\$} \
              [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Q] slack_max]
    set count [expr {min(3, max(0, int(($slack - 0.6) / $buffer_delay)))}]
    if {$count > 0} {
        delay_in_front [$inst findITerm CLK] $count clock_delay_compare_$compare_pins
    }
    puts [format "cts: %s clocked %d buffers late, %.3f ns of setup slack after it" [$inst getName] $count $slack]
    incr compare_pins
    incr compare_buffers $count
}
if {$compare_pins != 8} {
    error "cts: found $compare_pins of the correlators' 8 compare registers"
}
puts "cts: $compare_buffers buffers ahead of the compare registers"

# Hang each SRAM on its lane's tree well ahead of its read data flip-flops
# The macros need 0.3 to 1.0 ns of hold on their inputs, which the flip-flops at their pins met only behind delay cells
# when the macro took its clock one buffer before them. Clocked 0.9 ns earlier at the slow corner, the inputs hold with
# few or none, and the read path gains the same time. The macro stays behind its lane's gate.
# Where the tree node is far from the macro, size-16 cells drive the way along the channel, with a repeater every
# 700 um at most: a single size-16 inverter drove 1.6 mm to one macro at 0.2 ns of slew on the nominal extraction
# (layout r27), and size-8 repeaters every 250 um took 56 cells that switch every cycle (layout r28). Each repeater's
# delay is added to the lead that the climb looks for.
set macro_lead 0.9
set repeater_delay 0.1
set repeater_reach 700.0
proc repeater_points {driver_inst pin_x pin_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$driver_inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$length <= $::repeater_reach} { return {} }
    # Walk up or down to the pin's height, then along the channel, and stop at each even share of the way
    set steps [expr {int(ceil($length / $::repeater_reach))}]
    set rise [expr {abs($y - $pin_y)}]
    set points {}
    for {set step 1} {$step < $steps} {incr step} {
        set way [expr {$length * $step / $steps}]
        if {$way <= $rise} {
            lappend points [list $x [expr {$y + ($pin_y > $y ? $way : -$way)}]]
        } else {
            set along [expr {$way - $rise}]
            lappend points [list [expr {$x + ($pin_x > $x ? $along : -$along)}] $pin_y]
        }
    }
    return $points
}
set macro_index 0
foreach inst [lsort -unique [lmap entry $macro_clocks { lindex $entry 0 }]] {
    set flop [read_flop [$inst findITerm A_DOUT[0]]]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {[$pin_box yMin] / double($dbu) - 10.0}]

    # Climb the tree from the flip-flop's clock net until the lead is reached and the net has room
    set flop_arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while 1 {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        set edge [expr {$inverted ? "fall" : "rise"}]
        set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_$edge]
        set lead [expr {$flop_arrival - $arrival}]
        set repeaters [llength [repeater_points $driver_inst $pin_x $pin_y]]
        if {$lead >= $macro_lead + $repeaters * $repeater_delay && $loads < 8} break
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$loads >= 8} {
        error "cts: [$net getName] has $loads loads, no room for [$inst getName]"
    }

    # Take an inverter where the way down inverts, so that the macro keeps the flops' edge
    set points [repeater_points $driver_inst $pin_x $pin_y]
    set size [expr {[llength $points] ? 16 : 8}]
    if {$inverted} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_$size] macro_clock_buffer_$macro_index]
        set output Y
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$size] macro_clock_buffer_$macro_index]
        set output X
    }
    set macro_net [odb::dbNet_create $block macro_clock_$macro_index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm $output] connect $macro_net
    lassign [$driver_inst getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED

    # Lay the repeaters from the tree node along the channel towards the macro's clock pins
    if {[llength $points]} {
        set macro_net [lindex [lay_trunk $macro_net $points macro_clock_repeater_$macro_index sg13g2_buf_16] 0]
    }
    [$inst findITerm A_CLK] connect $macro_net
    [$inst findITerm A_BIST_CLK] connect $macro_net
    puts [format "cts: %s clocked from %s, %.3f ns ahead of its read data flops (%d loads before, %d repeaters)" \
              [$inst getName] [$net getName] $lead $loads [llength $points]]
    incr macro_index
}

# Buffer each sensor input at the core's edge beside its pad
# The pads drove wires of up to 800 um to the capture flip-flops' delay chains at every beat. A buffer beside the pad
# drives that wire instead, and its delay stands in for part of the inputs' hold delay. At size 4 its slow edge on
# the long wire left the sensor inputs 0.095 ns of setup (layout r20).
set input_buffers 0
foreach pad [$block getInsts] {
    if {![string match u_pad_sensor_data_* [$pad getName]] && [$pad getName] ni {u_pad_sensor_frame u_pad_sensor_valid}} {
        continue
    }
    set pin [$pad findITerm p2c]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] input_buffer_[$pad getName]]
    set output [odb::dbNet_create $block input_buffer_[$pad getName]_out]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setDoNotTouch 1
    set box [$pin getBBox]
    move_to $buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr input_buffers
}
puts "cts: $input_buffers sensor inputs buffered beside their pads"

global_connect
detailed_placement

# Time every mode at both corners on the built trees
read_mode_scenes
estimate_parasitics -placement
report_scenes cts_before_repair

# Repair slews, then setup, give back what paths with over 1.0 ns of setup slack do not need, then hold with margin
# The 1.0 ns is the slack under which the final stage keeps fill away from a net, so the recovery does not spread
# that keep-out.
# Hold is repaired with 0.05 ns in hand on the placement's wire estimate. With 0.1 ns, the cells put in here kept
# 0.17 to 0.32 ns of hold slack after routing, since routed wires slow the data more than the clocks.
repair_design
repair_timing -setup
recover_power 1.0
pad_delay_cells
repair_timing -hold -hold_margin 0.05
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
