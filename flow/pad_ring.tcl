# Pad ring with corners, fillers and bond pads

# Join the pads' supplies first, so that the abutting pads share the core's nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Make the pad rows on sites of one micron, and corner sites of a pad's height
set pad_offset [expr {$seal_ring_space + $bond_pad_size}]
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# Spread each side's pads evenly between the corners
set row_start [expr {$pad_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
dict for {side names} $pad_order {
    set row IO_[string toupper $side]
    set pitch [expr {$row_length / [llength $names]}]
    set index 0
    foreach name $names {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
            error "pad_ring: no pad instance u_pad_$name"
        }
        set location [expr {$row_start + ($index + 0.5) * $pitch - $pad_width / 2}]
        set location [expr {round($location)}]
        place_pad -row $row -location $location u_pad_$name
        incr index
    }
}

# Check that every pad of the netlist has its place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}
        && ![$inst isPlaced]} {
        error "pad_ring: [$inst getName] has no place in the pad order"
    }
}

# Fill the corners and the gaps, so that no two supply pads abut
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Place a bond pad outside each signal and supply pad
set pad_names [lmap inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { $inst getName } else continue
}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_names
remove_io_rows

# Declare each port on its bond pad's Metal5
# The bond pad carries its pin on every metal from Metal2 to TopMetal2. On Metal5 the port stays within the signal
# layers, so that a check of the routing layers sees only wires, while the bond wire still lands on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $pin $metal5 {*}[lrange $box 1 end]
        }
        $pin setPlacementStatus $status
    }
}

puts "pad_ring: [llength [dict get $pad_order west]] west, [llength [dict get $pad_order north]] north,\
 [llength [dict get $pad_order east]] east, [llength [dict get $pad_order south]] south"
