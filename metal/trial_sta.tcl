# Trial timing at given pins
source [file join $::env(SCRIPTS_DIR) load_layout.tcl]
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
source [file join $::env(SCRIPTS_DIR) load_parasitics.tcl]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1

# Write the worst setup and hold slack at each pin
set out [open $::env(CHECK_OUT) w]
foreach name $::env(CHECK_PINS) {
    foreach {kind delay} {setup max hold min} {
        set worst ""
        foreach path [sta::find_timing_paths -to [get_pins $name] -path_delay $delay -group_path_count 10 \
                          -endpoint_path_count 1] {
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} {
            puts "trial_sta: FAIL no $kind path to $name"
            exit 1
        }
        puts $out [format "%s\t%s\t%.4f" $kind $name $worst]
    }
}
close $out
