# Damaged copy of the placed design for the floorplan check
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn one macro so that its pins face away from its channel
set macro [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
puts "bad_floorplan: turned [$macro getName]"

# Move one scan flop into a macro's halo
set flop [lindex [lmap inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { set inst } else continue
}] 0]
set box [$macro getBBox]
$flop setLocation [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]
puts "bad_floorplan: moved [$flop getName] next to it"

# Swap a sensor pad with an event pad
set sensor [$block findInst u_pad_sensor_data_9]
set event [$block findInst u_pad_event_data_9]
lassign [$sensor getLocation] sensor_x sensor_y
lassign [$event getLocation] event_x event_y
$sensor setPlacementStatus PLACED
$event setPlacementStatus PLACED
$sensor setLocation $event_x $event_y
$event setLocation $sensor_x $sensor_y
puts "bad_floorplan: swapped the pads of sensor_data\[9\] and event_data\[9\]"

# Cut chain 3 after its first flop
set net [[[$block findInst u_pad_sensor_data_3] findITerm p2c] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        foreach sink [$next getITerms] {
            if {[[$sink getMTerm] getName] eq "SCD"} { $sink disconnect }
        }
    }
}
puts "bad_floorplan: cut chain 3"
write_db $::env(CHECK_DB)
