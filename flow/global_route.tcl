# Global routing with antenna repair
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/7_cts.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)

# Keep signals on Metal2 to Metal5, under the grid's TopMetal1 and TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve capacity on the lower layers for the detailed router
# Crowded Metal2 slows detailed routing most, since every pin is reached from it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route, and stop on overflow
global_route -congestion_report_file $::env(RESULTS)/8_grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes grt_before_repair

# Repair what the routed wires cost, then route the changed nets again
global_route -start_incremental

# Size up the clock drivers whose loads see a slow edge on the routed wires
# The tree builder prices wires from the placement, which knows nothing of the detours round the SRAM strips, and
# repair_design leaves clocks alone. A size-8 buffer drove three tree inverters 411 um apart along a 0.38 ns edge
# (layout r24). Sign-off's extraction read up to 1.3 times this estimate on tree nets, hence 0.16 ns against its 0.225.
set clock_slew_target 0.16
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
            sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}

# Clock nets with a load over the target, each with its driver and those loads
proc slow_clock_nets {target} {
    estimate_parasitics -global_routing
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin slew_max] > $target} { lappend slow $iterm }
        }
        if {[llength $slow]} { lappend found [list [$driver getInst] $slow] }
    }
    return $found
}

# Size up the drivers of slow clock nets, and give those of the largest size
proc size_clock_drivers {target larger} {
    for {set round 0} {$round < 3} {incr round} {
        set resized 0
        set stuck {}
        foreach entry [slow_clock_nets $target] {
            set inst [lindex $entry 0]
            set master [[$inst getMaster] getName]
            if {![dict exists $larger $master]} {
                lappend stuck $entry
                continue
            }
            replace_cell [$inst getName] [dict get $larger $master]
            incr resized
        }
        puts "grt: clock slew round $round, $resized drivers sized up"
        if {$resized == 0} break
    }
    return $stuck
}
set stuck [size_clock_drivers $clock_slew_target $larger]

# Put a repeater at the end of the strip round which a slow load of a largest-size driver turns
# A tree net whose loads lay on both sides of an SRAM strip went round it, 1.9 mm behind a size-16 inverter (layouts
# r27 and r29). The repeater halves that wire, at about a tenth of a nanosecond on that branch alone.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strips [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [list [$box yMin] [$box yMax]]
    if {[dict exists $strips $key]} {
        lassign [dict get $strips $key] low high
        dict set strips $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    } else {
        dict set strips $key [list [$box xMin] [$box xMax]]
    }
}
set repeaters 0
foreach load [concat {*}[lmap entry $stuck { lindex $entry 1 }]] {
    set driver [[$load getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$load getInst] getLocation] load_x load_y
    set low_y [expr {min($driver_y, $load_y)}]
    set high_y [expr {max($driver_y, $load_y)}]
    set place {}
    dict for {rows span} $strips {
        lassign $rows strip_low strip_high
        if {$strip_low < $low_y || $strip_high > $high_y} continue
        lassign $span west east
        set west_way [expr {abs($driver_x - $west) + abs($load_x - $west)}]
        set east_way [expr {abs($driver_x - $east) + abs($load_x - $east)}]
        set x [expr {$west_way <= $east_way ? $west - 10 * $dbu : $east + 10 * $dbu}]
        set place [list $x [expr {($strip_low + $strip_high) / 2}]]
    }
    if {$place eq ""} continue
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] clock_strip_repeater_$repeaters]
    set output [odb::dbNet_create [ord::get_db_block] clock_strip_repeater_${repeaters}_out]
    $output setSigType CLOCK
    set net [$load getNet]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    puts [format "grt: %s/%s fed by a repeater at (%.0f, %.0f), at the end of the strip between it and %s" \
              [[$load getInst] getName] [[$load getMTerm] getName] [expr {[lindex $place 0] / double($dbu)}] \
              [expr {[lindex $place 1] / double($dbu)}] [[$driver getInst] getName]]
    incr repeaters
}
if {$repeaters} {
    set stuck [size_clock_drivers $clock_slew_target $larger]
}

# Put a buffer beside each clock gate whose edge stays slow, to take its loads
# The gate has one size, and the sizing above grows the tree's root behind it: lane 0's event-register gate drove
# an inv_16 3.8 um away at 0.281 ns against sign-off's 0.225 at the slow corner (layout r63). A buf_4 has a small
# input and drives the root well.
set gate_buffers 0
foreach entry $stuck {
    lassign $entry inst loads
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] clock_gate_buffer_$gate_buffers]
    set output [odb::dbNet_create [ord::get_db_block] clock_gate_buffer_${gate_buffers}_out]
    $output setSigType CLOCK
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "grt: [$inst getName] drives its $moved loads through [$buffer getName]"
    incr gate_buffers
}
if {$gate_buffers} {
    set stuck [size_clock_drivers $clock_slew_target $larger]
}
foreach entry $stuck {
    lassign $entry inst loads
    puts "grt: [llength $loads] loads of [$inst getName] ([[$inst getMaster] getName]) stay over\
          [format %.2f $clock_slew_target] ns"
}

# Size up the scan enable's drivers whose edge is slow
# The tree stands still outside shift, so larger cells cost only leakage, and they keep the metal fill's share of
# shift's setup small: drivers of size 1 and 2 on wires of 0.3 pF lost 0.56 ns to the fill (layout r33).
proc size_scan_enable {target larger} {
    set resized 0
    foreach name [scan_enable_cells] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![dict exists $larger $master]} continue
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        if {[get_property [get_pins $name/$output] slew_max] <= $target} continue
        replace_cell $name [dict get $larger $master]
        incr resized
    }
    return $resized
}

# Size up the scan enable's tree until each driver's edge is under 0.3 ns
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set resized [size_scan_enable 0.3 $larger]
    puts "grt: scan enable round $round, $resized drivers sized up"
    if {$resized == 0} break
}

# Size up the test-mode tree's drivers whose edge is slow
# Every mode holds test_mode by case analysis, so neither repair nor the sizing above sees an edge on its tree,
# while sign-off judges its pins' slew as any other's: seven clock gates' SCE pins reached 2.557 ns against the slow
# Liberty's 2.507 (layout r61). The case is lifted while the tree is sized, each driver whose edge is over 1.6 ns
# goes up a size, and the case is set again as the modes give it. The routed extraction read that tree's slowest
# edge 1.19 times this estimate, and sign-off's slow corner adds 12% of capacitance, so 1.6 ns keeps 2.507 in hand.
set test_mode_values [dict create func 0 shift 1 bist 0]
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set resized 0
    foreach name [buffer_tree_cells u_pad_test_mode] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![dict exists $larger $master]} continue
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        if {[get_property [get_pins $name/$output] slew_max] <= 1.6} continue
        replace_cell $name [dict get $larger $master]
        incr resized
    }
    puts "grt: test-mode tree round $round, $resized drivers sized up"
    if {$resized == 0} break
}
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    set_case_analysis [dict get $test_mode_values $mode] [get_ports test_mode]
}
set_mode [lindex $::env(FLOW_MODES) 0]

repair_design
repair_timing -setup
recover_power 1.0
pad_delay_cells
repair_timing -hold -hold_margin 0.1

# Put a diode beside each SRAM BIST input
# Sign-off prices the SRAM pins' antenna ratio from its own view of their gates and found a BIST address net at 264
# against 200 (layout r22), where this router's check saw 42. The BIST nets run from the middle channel to every
# macro, and they stand still outside BIST, so the diodes cost no power.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {![string match A_BIST_* $pin] || [string match A_BIST_BM* $pin] || $pin eq "A_BIST_CLK"} continue
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master bist_diode_$diodes]
        [$diode findITerm A] connect [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "grt: $diodes diodes beside the SRAMs' BIST inputs"
global_connect

detailed_placement
check_placement
global_route -end_incremental

# Repair antennas with diodes, which reroutes the nets that get one
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
check_antennas -report_file $::env(RESULTS)/8_grt_antenna.rpt

# Report the routed estimate
estimate_parasitics -global_routing
report_scenes grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end > $::env(RESULTS)/8_grt_setup.rpt
report_checks -path_delay max -digits 3 >> $::env(RESULTS)/8_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(RESULTS)/8_grt_hold.rpt
report_checks -path_delay min -digits 3 >> $::env(RESULTS)/8_grt_hold.rpt
write_guides $::env(RESULTS)/8_grt.guide
save_stage 8_grt
