# Standard-cell power over one activity window
source [file join [file dirname [info script]] load_layout.tcl]
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
source [file join [file dirname [info script]] load_parasitics.tcl]
set_propagated_clock [all_clocks]

# Annotate the window's switching and report its cover
puts "power_window: reading $::env(CHECK_ACTIVITY)"
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation

# Report power by group; macros and pads stand apart from the cells
report_power -digits 6
