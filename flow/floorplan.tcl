# Floorplan of the pipit die
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/floorplan_settings.tcl

# Read the synthesized netlist, with Liberty to tell registers from gates
read_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# Have placement and repairs price the registers' clock power
source $::env(PLACE_HOOKS)
price_clock_power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the frozen core, square within a site
set row_height 3.78
set site_width 0.48
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

# Size the die around it, or around the longest pad row if that is longer
set pad_margin [expr {$seal_ring_space + $bond_pad_size + $pad_height}]
set longest_side [tcl::mathfunc::max {*}[lmap side {west north east south} { llength [dict get $pad_order $side] }]]
set pad_row_needed [expr {$longest_side * ($pad_width + $least_pad_gap) + $least_pad_gap}]
set die_side [expr {max(max($core_width, $core_height) + 2 * ($pad_margin + $pad_to_core), \
                        $pad_row_needed + 2 * $pad_margin)}]
set die_side [expr {ceil($die_side)}]
set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "floorplan: core %.2f x %.2f um at %.2f %.2f, die %.0f um square" \
          $core_width $core_height $core_x $core_y $die_side]
puts [format "floorplan: starting utilization %.1f%%" \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(FLOW_DIR)/pad_ring.tcl
source $::env(FLOW_DIR)/macro_strips.tcl

# Keep rows out of the macros' halos: cut them at the narrow halo, then take out what is left of any row inside a
# macro's keep-out box, which is wider on the edges without pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo
set cut 0
foreach inst $all_macros {
    lassign [macro_keep_out $inst $macro_halo $macro_pin_halo $dbu] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        set site_dbu [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set west_sites [expr {($x0 - [$box xMin]) / $site_dbu}]
        set east_start [expr {[$box xMin] + int(ceil(($x1 - [$box xMin]) / double($site_dbu))) * $site_dbu}]
        set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
        odb::dbRow_destroy $row
        # Keep a piece only where it is as long as the cut rows' least width
        if {$west_sites * $site_dbu >= $macro_halo * $dbu} {
            odb::dbRow_create $block ${name}_w $site [$box xMin] $row_y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_sites * $site_dbu >= $macro_halo * $dbu} {
            odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $spacing
        }
        incr cut
    }
}
puts "floorplan: $cut rows cut in the macros' wide halos"

# Record the outline
set record [open $::env(RESULTS)/outline.txt w]
puts $record [format "die_side_um %.3f" $die_side]
puts $record [format "core_box_um %.3f %.3f %.3f %.3f" $core_x $core_y \
                  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "start_utilization %.4f" \
                  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record

save_stage 1_floorplan
