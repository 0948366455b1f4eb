# Release 1.4 netlist change
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(METAL_START)
set report [open $::env(RESULTS)/metal_change.txt w]
source $::env(METAL_DIR)/procs.tcl
index_registers

# Find and make both lanes' change
set spares [report_spares $::env(SPARES_REPORT) sg13g2_buf_4]
set used {}
foreach lane {0 1} {
    set change [find_lane $lane $spares $used]
    change_lane $change
    lappend used [[dict get $change spare] getName]
}

# Take the wiring off every changed net, the nets that lost a pin included
foreach net [dict values $::touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set changed [lsort [dict keys $::touched_nets]]
note "changed nets: [llength $changed]"
foreach name $changed {
    note "changed net: $name"
}
foreach name $used {
    note "spare used: $name"
}

# Write the list of used spares and the database with the changed nets unrouted
set stream [open $::env(RESULTS)/used.txt w]
puts $stream [join $used \n]
close $stream
save_stage 10_metal_change
close $report
