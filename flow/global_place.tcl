# First global placement, ahead of scan stitching
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/3_scan_swap.odb
read_timing_views
read_sdc $::env(FLOW_SDC)
source $::env(WIRE_RC)

# Fail on an endpoint that no constraint reaches
# The forwarded clock's own port and the first stages behind the asynchronous inputs, which have no input delay and
# are held to their maximum delays, are the only endpoints that the timer leaves open.
set asynchronous_inputs {rst_n event_hold}
set clock_ports [concat {*}[lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }]]
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || $name in $clock_ports} continue
    set starts [lmap start [get_fanin -to [get_pins -quiet $name] -startpoints_only] { get_full_name $start }]
    if {[llength $starts] && [llength [lmap start $starts { if {$start ni $asynchronous_inputs} { set start } else continue }]] == 0} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    error "global_place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
puts "global_place: every endpoint is constrained"

# Spread the cells over the channels
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
