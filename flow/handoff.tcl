# Hand-off views of the final layout, for one corner
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_final.odb
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Read this corner's Liberty alone, so that the model takes no other corner's delays
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }

# Time the design as the integrator will, on its extracted parasitics
# The constraints are the functional ones without the board's driving cell, which would count into every arc.
read_sdc $out/model_sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/10_final.spef
report_checks -path_delay min_max -format slack_only -digits 3

# Write the timing model, and the abstract once
write_timing_model -library_name pipit_$corner -cell_name $::env(DESIGN_TOP) $out/pipit_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pipit.lef
}
