# Scan chains stitched by location
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_settings.tcl
read_db $::env(RESULTS)/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the nets behind the test pads
proc pad_net {block pad pin} {
    set net [[[$block findInst $pad] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: $pad/$pin has no net"
    }
    return $net
}
set mode_net [pad_net $block u_pad_test_mode p2c]
set enable_net [pad_net $block u_pad_test_scan_en p2c]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
}

# Cut the flops into bands from south to north, chain 0 lowest like its pads
set flops [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Order each band in columns from west to east, up one column and down the next
proc is_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
set ordered {}
foreach band $chains {
    set column_of {}
    foreach flop $band {
        lappend column_of [linsert $flop end [expr {int([lindex $flop 1] / $chain_column_width)}]]
    }
    set order {}
    foreach column [lsort -integer -unique [lmap flop $column_of { lindex $flop 3 }]] {
        set members [lmap flop $column_of { if {[lindex $flop 3] == $column} { set flop } else continue }]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real $direction -index 2 $members] { lappend order [lindex $flop 0] }
    }

    # Move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index] $synchronizer_first_stages]} break
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only first stages of synchronizers"
    }
    if {$index != $last} {
        set flop [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $flop]
    }
    lappend ordered $order
}

# Output net of a flop, made if the flop drives nothing from Q
proc flop_output {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__scan_out]
        $iterm connect $net
    }
    return $net
}

# Connect each chain from its sensor pad, through its flops, to a multiplexer at its event pad
set mux_master [$db findMaster $scan_out_mux]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $ordered $chain]
    set previous [pad_net $block u_pad_sensor_data_$chain p2c]
    foreach inst $order {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $enable_net
        set previous [flop_output $block $inst]
    }

    # Select the chain's end at the event pad in test mode
    set pad_input [[$block findInst u_pad_event_data_$chain] findITerm c2p]
    set functional [$pad_input getNet]
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
    set pad_net [odb::dbNet_create $block scan_out_$chain]
    $pad_input disconnect
    $pad_input connect $pad_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $mode_net
    [$mux findITerm X] connect $pad_net
    set pad_box [[$block findInst u_pad_event_data_$chain] getBBox]
    $mux setLocation [expr {[$pad_box xMin] - 60 * $dbu}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    $mux setPlacementStatus PLACED
    puts [format "scan_stitch: chain %d has %d flops, from %s to %s" $chain [llength $order] \
              [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Build a buffer tree on a test net, by place, eight loads to a buffer
proc buffer_tree {block net prefix} {
    global scan_enable_buffer scan_enable_fanout
    set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    set level 0
    while {[llength $loads] > $scan_enable_fanout} {
        set placed {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set groups [expr {int(ceil([llength $placed] / double($scan_enable_fanout)))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
        set next {}
        set index 0
        set placed [lsort -integer -index 1 $placed]
        for {set column 0} {$column < $columns} {incr column} {
            set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] \
                                                    [expr {($column + 1) * $per_column - 1}]]]
            for {set first 0} {$first < [llength $slice]} {incr first $scan_enable_fanout} {
                set group [lrange $slice $first [expr {$first + $scan_enable_fanout - 1}]]
                set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_${level}_$index]
                set branch [odb::dbNet_create $block ${prefix}_${level}_$index]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load iterm x y
                    $iterm disconnect
                    $iterm connect $branch
                    incr sum_x $x
                    incr sum_y $y
                }
                [$buffer findITerm X] connect $branch
                [$buffer findITerm A] connect $net
                $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                lappend next [$buffer findITerm A]
                incr index
            }
        }
        puts "scan_stitch: $prefix level $level has $index buffers"
        set loads $next
        incr level
    }
}

# Buffer the scan enable and the test mode
# test_mode reaches every clock gate's test enable, the clock and reset multiplexers and the chains' output
# multiplexers across the die. It stands under case analysis in every mode, so timing repair never buffers it.
buffer_tree $block $enable_net scan_enable
buffer_tree $block $mode_net test_mode

global_connect
puts "scan_stitch: $flop_count flops in $chain_count chains"

# Legalize the placement with the new multiplexers and buffers
detailed_placement
check_placement
save_stage 5_scan_stitch
save_netlist 5_scan_stitch
