# Release 1.4 splice and check
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/10_metal_change.odb
set report [open $::env(RESULTS)/metal_splice.txt w]
source $::env(METAL_DIR)/procs.tcl

# Give the changed nets their wires from the scratch session's record
set changed {}
set stream [open $::env(RESULTS)/metal_change.txt]
while {[gets $stream line] >= 0} {
    if {[regexp {^changed net: (\S+)$} $line -> name]} { lappend changed [$block findNet $name] }
}
close $stream
set count [read_wires $::env(RESULTS)/10_metal_wires.txt $changed]
note "splice: $count changed nets take their wires from the scratch session's record"
if {$count != [llength $changed]} {
    error "metal: the record holds $count wires for [llength $changed] changed nets"
}

# Check shorts, spacing and antennas against the whole layout
global_connect
check_placement
detailed_route -check_only -output_drc $::env(RESULTS)/metal_splice_drc.rpt
set stream [open $::env(RESULTS)/metal_splice_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
note "splice: router markers on the whole layout: $markers"
if {$markers > 0} {
    error "metal: the spliced wiring leaves $markers markers"
}
check_antennas -report_file $::env(RESULTS)/metal_splice_antenna.rpt
set violations [ant::antenna_violation_count]
note "splice: antenna violations: $violations"
if {$violations > 0} {
    error "metal: the spliced wiring breaks the antenna rule on $violations nets"
}
# Write the changed nets' wire shapes for the picture and the record
set stream [open $::env(RESULTS)/metal_changed_shapes.tsv w]
set shape [odb::dbShape]
foreach net $changed {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        puts $stream [join [list [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
    }
}
close $stream
save_stage 10_metal_splice
close $report
