# Setup and hold of one mode and corner on given parasitics
source [file join [file dirname [info script]] load_layout.tcl]
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
source [file join [file dirname [info script]] load_parasitics.tcl]
set_propagated_clock [all_clocks]

# Time on-chip variation with its pessimism removed on shared clock paths, with gating and recovery checks
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst paths of each kind as tab-separated lines
set out [open $::env(CHECK_OUT) w]
foreach {kind delay} {setup max hold min} {
    set paths [sta::find_timing_paths -path_delay $delay -group_path_count $::env(CHECK_PATHS) \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "fill_sta: FAIL no $kind path"
        exit 1
    }
    foreach path $paths {
        set slack [$path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s\t%.4f\t%s\t%s" $kind [expr {$slack * 1e9}] $start $end]
    }
}
close $out
puts "fill_sta: wrote $::env(CHECK_OUT)"
