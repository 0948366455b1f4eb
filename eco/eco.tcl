# Release 1.2's ECO: the MIN_COUNT register on release 1.1's final database
#
# The stage adds the register's six scan flip-flops on the register file's gated clock tree, their write enable and
# address decode, the terms of the read data, and in each lane a comparison of the closing event's width count with
# the register and a gate on the event's valid. It finds every object by its name or its connections, changes only
# the inputs whose logic the patched RTL changes, and removes no cell. New cells go into free sites near the cells
# they connect to, taking out only the fillers there; no placed cell moves. Each new flip-flop joins another scan
# chain, the shortest first. The touched nets alone are routed again.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set report [open $::env(RESULTS)/eco_changes.txt w]
source $::env(ECO_DIR)/eco_procs.tcl
begin_edits
index_registers

# ---------------------------------------------------------------------------------------------------------------
# The register file: write enable, the six bits and their read terms

set regs u_core.u_regs
set spi u_core.u_spi
set read_anchor [register $regs.read_data\[0\]]

# Address 0x07 of the held SPI word
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [tap [register_q $spi.held_address\[$bit\]]]
}
set address_anchor [register $spi.held_address\[0\]]
set upper_zero [add_net eco_net_min_count_upper_zero]
add_cell sg13g2_nor4_1 eco_min_count_upper_zero [list A [lindex $address 3] B [lindex $address 4] \
    C [lindex $address 5] D [lindex $address 6] Y $upper_zero] [list $address_anchor]
set selected [add_net eco_net_min_count_selected]
add_cell sg13g2_and4_1 eco_min_count_selected [list A [lindex $address 0] B [lindex $address 1] \
    C [lindex $address 2] D $upper_zero X $selected] [list $address_anchor]

# A write or a read is pending while its synchronized toggle differs from the register file's own
set write_pending [add_net eco_net_write_pending]
add_cell sg13g2_xor2_1 eco_write_pending [list A [tap [register_q $regs.u_sync_requests.sync_stage2\[1\]]] \
    B [tap [register_q $regs.write_seen]] X $write_pending] [list [register $regs.write_seen]]
set write_enable [add_net eco_net_min_count_write]
add_cell sg13g2_and2_1 eco_min_count_write [list A $write_pending B $selected X $write_enable] \
    [list [register $regs.write_seen]]
set read_pending [add_net eco_net_read_pending]
add_cell sg13g2_xor2_1 eco_read_pending [list A [tap [register_q $regs.u_sync_requests.sync_stage2\[0\]]] \
    B [tap [register_q $regs.read_ack_toggle]] X $read_pending] [list [register $regs.read_ack_toggle]]
set read_enable [add_net eco_net_min_count_read]
add_cell sg13g2_and2_1 eco_min_count_read [list A $read_pending B $selected X $read_enable] [list $read_anchor]

# The register file's gated clock: the leaf nets that clock THRESH_LOW's bits, and their reset
set leaves [dict create]
foreach name [dict keys $registers $regs.thresh_low*] {
    set inst [dict get $registers $name]
    dict set leaves [[pin_net $inst CLK] getName] [pin_net $inst CLK]
}
note "clock: THRESH_LOW's bits hang on [dict size $leaves] leaf nets: [lsort [dict keys $leaves]]"
set min_count {}
set flops {}
for {set bit 0} {$bit < 6} {incr bit} {
    set q [add_net [escaped $regs.min_count\[$bit\]]]
    lappend min_count $q
    set d [add_net eco_net_min_count_next_$bit]
    set data [tap [register_q $spi.held_data\[$bit\]]]
    add_cell sg13g2_mux2_1 eco_min_count_next_$bit [list A0 $q A1 $data S $write_enable X $d] \
        [list [register $regs.thresh_low\[$bit\]]]
    # The flip-flop joins the clock leaf of THRESH_LOW's bit of the same number, and the register file's reset
    set clock [pin_net [register $regs.thresh_low\[$bit\]] CLK]
    set flop [add_cell sg13g2_sdfrbpq_1 [escaped "$regs.min_count\[$bit\]\$_DFFE_PN0P_"] \
        [list D $d CLK $clock RESET_B [reset_near [register $regs.thresh_low\[$bit\]]] Q $q] \
        [list [register $regs.thresh_low\[$bit\]]]]
    lappend flops $flop
    note "flip-flop: [$flop getName] on clock leaf [$clock getName]"

    # Read data: the register's bit ORed into the read data's next value while a read of 0x07 is pending
    set read_flop [register $regs.read_data\[$bit\]]
    set old_next [pin_net $read_flop D]
    set next [add_net eco_net_read_data_next_$bit]
    add_cell sg13g2_a21o_1 eco_read_data_next_$bit [list A1 $read_enable A2 $q B1 $old_next X $next] \
        [list $read_flop]
    reconnect $read_flop D $next
}

# ---------------------------------------------------------------------------------------------------------------
# Each lane: width count >= MIN_COUNT gates the closing event's valid
#
# The count is read where the logic drives the D pins of the event register's count field (event bits 49:44), ahead
# of the delay cells of hold repair: it is the closing event's count whenever the event is loaded.
#
# c >= m is the carry out of c + ~m + 1. Each bit generates a carry where c & ~m (nor2b: !A & B_N) and passes one on
# where c | ~m (nand2b: A_N | !B); with the carry in of 1, bit 0 gives c0 | ~m0. Bits 1 to 5 join in a tree of a21o
# cells (X = A1 & A2 | B1) and and2 cells beside their count logic, which stands apart from the event register in
# lane 1: G(5..1) = G(5..4) | P(5..4) & (G(3..2) | P(3..2) & g1). Buffers drive the group's generate and pass to the
# valid's register, where bit 0 joins them: c >= m = G(5..1) | P(5..1) & (c0 | ~m0), and the gate takes the valid.
proc cell_of {net} {
    return [[$net getFirstOutput] getInst]
}

# A cell of the comparison, placed near the cells that drive its inputs unless anchors are given
proc compare_cell {lane master name pins {anchors {}}} {
    set net [add_net eco_net_lane${lane}_count_$name]
    if {![llength $anchors]} {
        foreach {pin input} $pins { lappend anchors [cell_of $input] }
    }
    add_cell $master eco_lane${lane}_count_$name [concat $pins [list [expr {$master eq "sg13g2_nand2b_1" ||
        $master eq "sg13g2_nor2b_1" ? "Y" : "X"}] $net]] $anchors
    return $net
}

# Each lane takes the register through buffers of its own beside the register file: the wires to the lanes load a
# flip-flop's output beyond its Liberty limit of 0.3 pF
set lane_copies [dict create]
foreach lane {0 1} {
    for {set bit 0} {$bit < 6} {incr bit} {
        set copy [add_net eco_net_min_count_lane${lane}_$bit]
        add_cell sg13g2_buf_4 eco_min_count_lane${lane}_$bit [list A [lindex $min_count $bit] X $copy] \
            [list [lindex $flops $bit]]
        dict set lane_copies $lane $bit $copy
    }
}

foreach lane {0 1} {
    set decision u_core.u_lane$lane.u_decision
    set valid_flop [register $decision.event_valid]
    set counts {}
    set upper {}
    for {set bit 0} {$bit < 6} {incr bit} {
        set count_logic [logic_net [pin_net [register $decision.event_data\[[expr {44 + $bit}]\]] D]]
        lappend counts $count_logic
        if {$bit > 0} { lappend upper [cell_of $count_logic] }
    }
    # Bits 1 to 5, beside their count logic, whose nets take the two inputs of each bit
    set pass {-}
    set generate {-}
    for {set bit 1} {$bit < 6} {incr bit} {
        set count [tap [lindex $counts $bit]]
        set m [dict get $lane_copies $lane $bit]
        lappend pass [compare_cell $lane sg13g2_nand2b_1 pass_$bit [list A_N $count B $m] $upper]
        lappend generate [compare_cell $lane sg13g2_nor2b_1 generate_$bit [list A $m B_N $count] $upper]
    }
    lassign $pass - p1 p2 p3 p4 p5
    lassign $generate - g1 g2 g3 g4 g5
    # The upper bits of the count settle last, so bits 5 and 4 pass two carry cells and bits 3 and 2 three
    set g54 [compare_cell $lane sg13g2_a21o_1 generate_5_4 [list A1 $p5 A2 $g4 B1 $g5]]
    set p54 [compare_cell $lane sg13g2_and2_1 pass_5_4 [list A $p5 B $p4]]
    set g32 [compare_cell $lane sg13g2_a21o_1 generate_3_2 [list A1 $p3 A2 $g2 B1 $g3]]
    set p32 [compare_cell $lane sg13g2_and2_1 pass_3_2 [list A $p3 B $p2]]
    set g31 [compare_cell $lane sg13g2_a21o_1 generate_3_1 [list A1 $p32 A2 $g1 B1 $g32]]
    set p31 [compare_cell $lane sg13g2_and2_1 pass_3_1 [list A $p32 B $p1]]
    set g51 [compare_cell $lane sg13g2_a21o_1 generate_5_1 [list A1 $p54 A2 $g31 B1 $g54]]
    set p51 [compare_cell $lane sg13g2_and2_1 pass_5_1 [list A $p54 B $p31]]
    set g51_out [compare_cell $lane sg13g2_buf_4 generate_5_1_out [list A $g51]]
    set p51_out [compare_cell $lane sg13g2_buf_4 pass_5_1_out [list A $p51]]

    # Bit 0 and the result, beside the valid's register
    set p0 [compare_cell $lane sg13g2_nand2b_1 pass_0 \
        [list A_N [tap [lindex $counts 0]] B [dict get $lane_copies $lane 0]] [list $valid_flop]]
    set long_enough [compare_cell $lane sg13g2_a21o_1 at_least [list A1 $p51_out A2 $p0 B1 $g51_out] [list $valid_flop]]
    set load [pin_net $valid_flop D]
    set gated [add_net eco_net_lane${lane}_event_valid_next]
    add_cell sg13g2_and2_1 eco_lane${lane}_event_valid_next [list A $load B $long_enough X $gated] [list $valid_flop]
    reconnect $valid_flop D $gated
}

# ---------------------------------------------------------------------------------------------------------------
# Placement: each new cell on the nearest run of fillers that is wide enough, in place of those fillers

index_fillers
foreach entry $eco_cells {
    place_cell {*}$entry
}

# ---------------------------------------------------------------------------------------------------------------
# Scan: each new flip-flop joins another chain, the shortest first, after the chain's flip-flop nearest to it

source $::env(FLOW_DIR)/scan_settings.tcl

# The one scan input that a net reaches, through the buffers, delay cells and inverters that hold repair may have
# put on a chain: a flip-flop's SCD pin, or the chain's end multiplexer's A1 pin
proc next_scan_pin {net chain} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
                lappend found $iterm
            } elseif {$pin eq "A1" && [$inst getName] eq "scan_out_mux_$chain"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: chain $chain reaches [llength $found] scan inputs from net [$net getName]"
    }
    return [lindex $found 0]
}

# A chain's flip-flops from its sensor pad, each with the scan input pin that follows it
proc trace_chain {chain} {
    set net [[[$::block findInst u_pad_sensor_data_$chain] findITerm p2c] getNet]
    set order {}
    while 1 {
        set iterm [next_scan_pin $net $chain]
        if {[[$iterm getMTerm] getName] eq "A1"} {
            lappend order [list "" $iterm]
            break
        }
        if {[llength $order]} {
            lset order end 1 $iterm
        }
        lappend order [list [$iterm getInst] ""]
        set net [pin_net [$iterm getInst] Q]
        if {[llength $order] > 100000} {
            error "eco: chain $chain does not end"
        }
    }
    # Each entry: a flip-flop and the scan input that follows it
    set flops [lrange $order 0 end-1]
    lset flops end 1 [lindex $order end 1]
    return $flops
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [trace_chain $chain]
}
note "scan: the chains hold [lmap order $chains { llength $order }] flip-flops before the ECO"

# The scan enable's tree, through its buffers and delay cells, from its pad
set enable_pad_net [[[$block findInst u_pad_test_scan_en] findITerm p2c] getNet]
set enable_nets {}
set stack [list $enable_pad_net]
while {[llength $stack]} {
    set stack [lassign $stack net]
    lappend enable_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
        }
    }
}

# The new flip-flops' own scan enable buffer, fed from the tree's net nearest to them that has a load to spare
set sx 0
set sy 0
foreach flop $flops {
    lassign [center $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set flops_x [expr {$sx / [llength $flops]}]
set flops_y [expr {$sy / [llength $flops]}]
set best ""
foreach net $enable_nets {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] >= $scan_enable_fanout} continue
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net [llength $loads]]
        }
    }
}
if {$best eq ""} {
    error "eco: no net of the scan enable's tree has a load to spare"
}
lassign $best distance enable_source source_loads
set enable_net [add_net eco_net_scan_enable]
set enable_buffer [add_cell $scan_enable_buffer eco_scan_enable_buffer [list A $enable_source X $enable_net] $flops]
place_cell $enable_buffer $flops
note [format "scan enable: the new flip-flops' buffer takes %s, which had %d loads, %.0f um from them" \
          [$enable_source getName] $source_loads [expr {$distance / double($dbu)}]]

set lengths [lmap order $chains { llength $order }]
set used {}
foreach flop $flops {
    lassign [center $flop] fx fy
    set free {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$chain ni $used} { lappend free $chain }
    }
    set shortest [tcl::mathfunc::min {*}[lmap chain $free { lindex $lengths $chain }]]
    set best ""
    foreach chain $free {
        if {[lindex $lengths $chain] != $shortest} continue
        set index 0
        foreach entry [lindex $chains $chain] {
            lassign [center [lindex $entry 0]] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $index]
            }
            incr index
        }
    }
    lassign $best distance chain index
    lassign [lindex $chains $chain $index] before follower
    # The new flip-flop takes the follower's scan input, and the follower takes the new flip-flop's output
    set scan_in [$follower getNet]
    [$flop findITerm SCD] connect $scan_in
    touch $scan_in
    [$flop findITerm SCE] connect $enable_net
    reconnect [$follower getInst] [[$follower getMTerm] getName] [pin_net $flop Q]
    set chain_list [lindex $chains $chain]
    lset chain_list $index 1 [$flop findITerm SCD]
    set chain_list [linsert $chain_list [expr {$index + 1}] [list $flop $follower]]
    lset chains $chain $chain_list
    lset lengths $chain [llength $chain_list]
    lappend used $chain
    note [format "scan: %s joins chain %d after %s, %.0f um away" [$flop getName] $chain [$before getName] \
              [expr {$distance / double($dbu)}]]
}

# Check each chain again from its pad, and report it in the form of the scan stitch's report
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [trace_chain $chain]
    lappend lengths [llength $order]
    note [format "scan_stitch: chain %d has %d flops, from %s to %s" $chain [llength $order] \
              [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco: the chains hold $lengths flip-flops, more than one apart"
}

# ---------------------------------------------------------------------------------------------------------------
# Routing: the touched nets alone, first globally, then in detail

route_touched eco

# The edited and routed design; the next stage times it with constraints that see the new cells
note "cells added: [llength $eco_cells] logic and scan cells and [llength $eco_nets] nets;\
      fillers taken out: $fillers_removed"
close $report
save_stage 10_eco_route
