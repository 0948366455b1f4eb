# Timing model of the final layout at one corner
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# Read this corner's Liberty alone
# With several corners loaded, every model would take the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }

# Time the design on this corner's parasitics
# The functional constraints come without the board's driving cell, which would count into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay min_max -format slack_only -digits 3

# Write the model
write_timing_model -library_name pipit_$corner -cell_name $::env(DESIGN_TOP) $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
