# Libraries and corners
set_thread_count 8

# Read the technology and the views
proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(IO_LEF)
    read_lef $::env(BONDPAD_LEF)
    foreach lef $::env(SRAM_LEFS) { read_lef $lef }
}

# Read the Liberty of the slow and the fast corner
proc read_timing_views {} {
    define_corners slow fast
    foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
    foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
}

# Write a stage's database and a DEF for the open tools
proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
    puts "flow: wrote $::env(RESULTS)/$name.odb"
}

# Write the netlist without the pad ring's physical cells
proc save_netlist {name} {
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
                                 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(RESULTS)/$name.v
}

# Read both corners' Liberty, each for a scene of its own
proc read_libraries {} {
    foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
    foreach lib $::env(LIBS_FAST) { read_liberty $lib }
}

# Read the functional constraints alone, for the steps ahead of the clock tree
proc read_function_scenes {} {
    read_sdc $::env(FLOW_SDC)
    define_scene slow -liberty $::env(LIBS_SLOW)
    define_scene fast -liberty $::env(LIBS_FAST)
}

# Read every mode's constraints behind the clock tree, with a scene for each mode and corner
# The first set_mode drops the constraints read ahead of the tree, so that no clock stays ideal.
proc read_mode_scenes {} {
    set ::clock_tree_built 1
    foreach mode $::env(FLOW_MODES) {
        set_mode $mode
        read_sdc $::env(SDC_DIR)/$mode.sdc
        set_propagated_clock [all_clocks]
        define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS_SLOW)
        define_scene ${mode}_fast -mode $mode -liberty $::env(LIBS_FAST)
    }
    set_mode [lindex $::env(FLOW_MODES) 0]
}

# Report the worst setup and hold slack of every scene, and the totals
proc report_scenes {stage} {
    foreach mode $::env(FLOW_MODES) {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts "$stage: $scene setup"
            report_checks -path_delay max -scenes $scene -format slack_only -digits 3
            puts "$stage: $scene hold"
            report_checks -path_delay min -scenes $scene -format slack_only -digits 3
        }
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# Keep a site free on each side of every delay cell
# Hold repair strings delay cells beside the registers that they serve, and on the sensor inputs those chains made
# the densest tile of the die.
proc pad_delay_cells {} {
    set_placement_padding -masters [get_lib_cells sg13g2_dlygate*] -left 1 -right 1
}

# Buffers and inverters of the scan enable's tree, from its pad
proc scan_enable_cells {} { return [buffer_tree_cells u_pad_test_scan_en] }

# The buffers, inverters and delay cells of the tree behind a pad's input
proc buffer_tree_cells {pad_name} {
    set block [ord::get_db_block]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        error "flow: no pad $pad_name"
    }
    set cells {}
    set nets [list [[$pad findITerm p2c] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
                && ![string match sg13g2_dlygate* $master]} continue
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cells
}

# Give back area on paths with more than a margin of setup slack, but not on the scan enable's tree
# The scan enable stands still outside shift, so its cells draw no switching power, and shift's 10 ns of slack had
# the recovery take them down to size 1 on wires of 0.3 pF. The metal fill then took 0.425 ns of shift's setup
# (layout r24), over its 0.40 ns.
proc recover_power {margin} {
    keep_scan_enable { repair_timing -recover_power 100 -setup_margin $margin }
}

# Run a step with the scan enable's cells kept at their sizes
proc keep_scan_enable {body} {
    set cells [get_cells [scan_enable_cells]]
    set_dont_touch $cells
    uplevel 1 $body
    unset_dont_touch $cells
    puts "flow: the scan enable's [llength $cells] cells kept"
}
