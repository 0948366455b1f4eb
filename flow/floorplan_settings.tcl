# Floorplan settings
set start_utilization 0.53

# Outline, frozen with the RTL at commit e887a6e
# The core was sized there for the starting utilization and keeps that size, so that the die, the pad ring and
# the pinout stay as released while the cells change.
set core_rows 515
set core_sites 4056

# Pad ring, from the die edge inwards: seal ring, bond pads, pads, then space for the core ring
set seal_ring_space 70.0
set bond_pad_size 70.0
set pad_height 180.0
set pad_width 80.0
set least_pad_gap 2.0
set pad_to_core 40.0

# Pads of each side, west and east from south to north, north and south from west to east
# clk_core and spi_sclk take the first south pads, below the gap west of the strips, so that each clock's first
# buffer stands at the core's edge. Under a strip the pad's wire must run round the macro.
set pad_order [dict create \
    west {
        sensor_data_0 sensor_data_1 sensor_data_2 sensor_data_3 sensor_data_4 iovdd_0
        sensor_data_5 sensor_data_6 sensor_data_7 sensor_data_8 vdd_0 sensor_valid
        sensor_clk sensor_frame vss_0 sensor_data_9 sensor_data_10 sensor_data_11
        sensor_data_12 iovss_0 sensor_data_13 sensor_data_14 sensor_data_15
    } \
    north {
        sensor_data_16 sensor_data_17 sensor_data_18 sensor_data_19 sensor_data_20 sensor_data_21
        sensor_data_22 sensor_data_23 vdd_1 vss_1 iovdd_1 iovss_1 vdd_2 vss_2
    } \
    east {
        event_data_0 event_data_1 event_data_2 event_data_3 event_data_4 iovdd_2
        event_data_5 event_data_6 event_data_7 vdd_3 event_valid event_first
        event_clk event_hold vss_3 event_data_8 event_data_9 event_data_10
        event_data_11 iovss_2 event_data_12 event_data_13 event_data_14 event_data_15
    } \
    south {
        clk_core spi_sclk vdd_4 vss_4 rst_n test_mode iovdd_3 iovss_3
        test_scan_en spi_cs_n spi_mosi spi_miso vdd_5 vss_5
    }]

# Ports whose pads each side must hold
set pad_sides [dict create \
    west {sensor_*} north {sensor_*} east {event_*} south {clk_core rst_n spi_* test_*}]

# Macro strips, from north to south: the bank's macro, the wrapper and orientation of each
set macro_halo 10.0
# On the edge that holds the signal pins the halo is narrower, so that the first row, and the read flip-flops in it,
# stand close to the read data pins. The macro power grid's halo of 1 um leaves the first row's rails room for their
# via stacks.
set macro_pin_halo 2.0
set macro_gap 4.8
set strip_gap 9.6
set macro_strips {
    {lane0_even R0 {u_lane0 u_bank_even u_sram_lo} {u_lane0 u_bank_even u_sram_hi}}
    {lane0_odd MX {u_lane0 u_bank_odd u_sram_lo} {u_lane0 u_bank_odd u_sram_hi}}
    {narrow MX {u_lane0 u_bank_even u_sram_ext} {u_lane0 u_bank_odd u_sram_ext}
               {u_lane1 u_bank_even u_sram_ext} {u_lane1 u_bank_odd u_sram_ext}}
    {lane1_even R0 {u_lane1 u_bank_even u_sram_lo} {u_lane1 u_bank_even u_sram_hi}}
    {lane1_odd MX {u_lane1 u_bank_odd u_sram_lo} {u_lane1 u_bank_odd u_sram_hi}}
}

# Logic that each channel holds, by instance path, the first pattern that matches; the middle channel takes the rest.
# The pin registers of the 512x32 macros face the middle channel.
set channel_logic {
    {u_core?u_lane??u_bank_*?u_sram_ext?*} middle
    {u_core?u_lane0?*} lane0
    {u_core?u_lane1?*} lane1
}
set least_channel 60.0

# The edge of a placed macro that holds its signal pins, north or south, by the pins' mean height
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "macro_strips: [$inst getName] has no signal pin" }
    return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
}

# Keep-out box of a placed macro in database units: the halo round it, narrower on its pin edge
proc macro_keep_out {inst halo pin_halo dbu} {
    set box [$inst getBBox]
    set wide [expr {round($halo * $dbu)}]
    set narrow [expr {round($pin_halo * $dbu)}]
    set edge [macro_pin_edge $inst]
    set south [expr {$edge eq "south" ? $narrow : $wide}]
    set north [expr {$edge eq "north" ? $narrow : $wide}]
    return [list [expr {[$box xMin] - $wide}] [expr {[$box yMin] - $south}] \
                 [expr {[$box xMax] + $wide}] [expr {[$box yMax] + $north}]]
}
