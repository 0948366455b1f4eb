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
repair_design
repair_timing -setup
repair_timing -recover_power 100 -setup_margin 1.0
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
