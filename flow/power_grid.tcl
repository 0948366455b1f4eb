# Power grid of the core and the macros
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the straps from the current
# The power-virus load draws about 125 mA on each rail, 156 mA at 1.25 times, and six pads feed each rail. The budget
# is 21.6 mV at 1.25 times. TopMetal1 (0.021 ohm/sq) at 6 um every 100 um and TopMetal2 (0.0145 ohm/sq) at 10 um every
# 100 um give 0.35 and 0.145 ohm/sq over the core, so the mesh from the ring to the centre drops about
# 0.074 x 156 mA x 0.1 ohm, near 1 mV. The rest of the budget is left to the vias and to the Metal1 rails, which reach
# TopMetal1 every 100 um; each such stack carries about 0.03 mA, and each rail segment drops under 0.1 mV.
set ring_width 10.0
set ring_spacing 6.0
set top1_width 6.0
set top2_width 10.0
set mesh_pitch 100.0

# A 512x64 macro draws up to 10 mA at 1.25 times the load. Via4 cuts carry 0.28 mA at 70% of their DC limit, so each
# macro needs 36 cuts a net; 2 um Metal5 straps every 15.12 um put two VDD straps over the 38.8 um band of the
# VDD! pins and cross 64 of them, with several cuts each. A strap segment between TopMetal1 straps carries at most
# 10 mA / 8 = 1.3 mA, against 2.8 mA for 2 um at 70% of the limit.
set macro_strap_width 2.0
set macro_strap_pitch 15.12

# In the channels Metal5 straps run along the middle of every 14th row, clear of the rails' via stacks, which a wider
# strap blocks. They tie the TopMetal1 straps together east to west and share Metal5 with the lanes' buses, taking 5%
# of its tracks; a 0.8 um strap carries 1.1 mA at 70% of its limit, over the 0.3 mA that a 52.92 x 100 um patch of
# the densest logic draws.
set channel_strap_width 0.8
set channel_strap_pitch 52.92
set row_height 3.78

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring, rails, Metal5, TopMetal1 and TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 -width $channel_strap_width -pitch $channel_strap_pitch \
    -offset [expr {$row_height / 2 - $channel_strap_width / 2}] -spacing [expr {$row_height - $channel_strap_width}] \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $mesh_pitch -offset 25.0 \
    -spacing [expr {$mesh_pitch / 2 - $top1_width}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $mesh_pitch -offset 25.0 \
    -spacing [expr {$mesh_pitch / 2 - $top2_width}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid: Metal5 across each macro's Metal4 supply pins
# Its halo is 1 um, inside the rows' 2 um on a macro's pin edge. At 2 um the grid left out the first row's via
# stacks to TopMetal1 along the whole strip, its rails were fed from the ends alone, and the VSS rail beside lane 0's
# odd strip dropped 12.7 mV, 1.17% (layout r40).
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo 1.0 \
    -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset 2.0 -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen
source $::env(FLOW_DIR)/pad_straps.tcl

# Check that every supply net is in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 2_power_grid
