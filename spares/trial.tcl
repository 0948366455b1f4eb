# Release 1.3's trial on a scratch copy: one spare flip-flop's clock pin joined to a clock leaf about 100 um away
#
# Prices what a metal-only change that uses a spare flip-flop costs its clock leaf: the leaf's slew at the slow corner
# and the hold slack of the leaf's other registers, before and after. The copy is read from the final database and
# never saved. The leaf is the one of clk_core, with a load to spare, whose nearest pin stands closest to 100 um from
# the spare flip-flop nearest to lane 0's event-register clock gate; the spare's clock pin leaves its tie, the leaf is routed again, and the layout is extracted anew.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_final.odb
read_libraries
read_mode_scenes
source $::env(WIRE_RC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set report [open $::env(SPARES_TRIAL) w]
source $::env(SPARES_DIR)/procs.tcl
set um $dbu
set target [expr {100 * $um}]

# The spare flip-flop nearest to lane 0's event-register clock gate, where the first known change will be made
set gate [$block findInst u_core.u_lane0.u_decision.u_event_gate.u_cell]
if {$gate eq "NULL"} { error "spares: no event-register clock gate in lane 0" }
lassign [origin $gate] gx gy
set spare ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_sdfrbpq_1_[0-9]+$} [$inst getName]]} continue
    lassign [origin $inst] x y
    set d [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$spare eq "" || $d < [lindex $spare 0]} { set spare [list $d $inst] }
}
if {$spare eq ""} { error "spares: no spare flip-flop" }
set spare [lindex $spare 1]
set spare_name [$spare getName]
lassign [origin $spare] sx sy

# The clk_core leaves with a load to spare: nets on register clock pins, driven by a clock buffer or inverter
set best ""
set seen [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[loads $net] >= 8} continue
    set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_full_name $clock }]
    if {$clocks ne "clk_core"} continue
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [origin [$iterm getInst]] x y
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    set off [expr {abs($nearest - $target)}]
    if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $net $nearest] }
}
if {$best eq ""} { error "spares: no clk_core leaf with a load to spare" }
lassign $best - leaf distance
note [format "trial: %s joins leaf %s (%d loads), whose nearest pin is %.1f um away" $spare_name [$leaf getName] \
    [loads $leaf] [expr {$distance / double($um)}]]

# Slew at the leaf's loads (slow corner) and hold slack at the data pins of its registers (every scene)
proc measure {leaf stage} {
    set worst_slew 0
    set worst_hold ""
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} continue
        set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
        foreach pin {D SCD} {
            set data [get_pins -quiet "[$inst getName]/$pin"]
            if {$data eq ""} continue
            set slack [get_property $data slack_min]
            if {[string is double -strict $slack] && ($worst_hold eq "" || $slack < $worst_hold)} {
                set worst_hold $slack
            }
        }
    }
    set length [expr {[$leaf getWire] eq "NULL" ? 0 : [[$leaf getWire] getLength] / double($::um)}]
    note [format "trial %s: leaf wire %.1f um, worst slew at its other loads %.4f ns, worst hold slack of its\
        registers %.4f ns" $stage $length $worst_slew $worst_hold]
    return [list $length $worst_slew $worst_hold]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
lassign [measure $leaf before] length0 slew0 hold0

# The edit: the spare's clock pin leaves its tie for the leaf, and the leaf is routed again
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set clk [$spare findITerm CLK]
set tie [$clk getNet]
$clk disconnect
$clk connect $leaf
foreach net [list $leaf $tie] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route
extract_parasitics -ext_model_file $::env(RCX_RULES)
lassign [measure $leaf after] length1 slew1 hold1
note [format "trial: one more clock pin and %.1f um more leaf wire raise the leaf's worst slew by %.1f ps and move its\
    registers' worst hold slack by %+.1f ps" [expr {$length1 - $length0}] [expr {1000 * ($slew1 - $slew0)}] \
    [expr {1000 * ($hold1 - $hold0)}]]
close $report
