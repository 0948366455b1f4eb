# Macro strips and the channels between them

# Find each strip's macros by their instance paths
proc find_macro {block path} {
    set pattern "^u_core\[./\][join $path {[./]}]\[./\]u_macro\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro_strips: [llength $found] macros match [join $path /]"
    }
    return [lindex $found 0]
}

set strips {}
foreach strip $macro_strips {
    set macros [lmap path [lrange $strip 2 end] { find_macro $block $path }]
    lappend strips [list [lindex $strip 0] [lindex $strip 1] $macros]
}
set macro_count [llength [concat {*}[lmap strip $strips { lindex $strip 2 }]]]
set all_macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {$macro_count != [llength $all_macros]} {
    error "macro_strips: the strips hold $macro_count of [llength $all_macros] macros"
}

# Channel of a cell, by the first pattern that matches its name
proc channel_of {name channel_logic} {
    foreach {pattern channel} $channel_logic {
        if {[string match $pattern $name]} { return $channel }
    }
    return middle
}

# Give each cell its channel: registers and macros by name, gates by the cells that they connect
set channel_of_inst [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master isSequential])} {
        dict set channel_of_inst $inst [channel_of [$inst getName] $channel_logic]
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    set labelled 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [dict exists $channel_of_inst $inst]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $channel_of_inst $neighbour]} {
                    dict incr votes [dict get $channel_of_inst $neighbour]
                }
            }
        }
        if {[dict size $votes]} {
            dict set channel_of_inst $inst [lindex [lsort -stride 2 -integer -index 1 -decreasing $votes] 0]
            incr labelled
        }
    }
    if {!$labelled} break
}

# Share the free height among the channels by the area of their logic
set channel_area [dict create lane0 0.0 middle 0.0 lane1 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set channel middle
    if {[dict exists $channel_of_inst $inst]} { set channel [dict get $channel_of_inst $inst] }
    dict set channel_area $channel [expr {[dict get $channel_area $channel] + \
        [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set strip_height [expr {[[[lindex $all_macros 0] getMaster] getHeight] / double($dbu)}]
set free_height [expr {$core_height - 5 * $strip_height - $strip_gap - 3 * $least_channel}]
# The two lanes are alike, so their channels take the mean of their logic
set lane_area [expr {([dict get $channel_area lane0] + [dict get $channel_area lane1]) / 2}]
dict set channel_area lane0 $lane_area
dict set channel_area lane1 $lane_area
set logic_area [tcl::mathop::+ {*}[dict values $channel_area]]
set channel_height {}
foreach name {lane0 middle lane1} {
    set height [expr {$least_channel + $free_height * [dict get $channel_area $name] / $logic_area}]
    dict set channel_height $name [expr {floor($height / $row_height) * $row_height}]
    puts [format "macro_strips: %s channel %.1f um for %.0f um2 of logic" $name \
              [dict get $channel_height $name] [dict get $channel_area $name]]
}
dict set channel_height lane1 [expr {$core_height - 5 * $strip_height - $strip_gap \
    - [dict get $channel_height lane0] - [dict get $channel_height middle]}]

# Stack the strips from the north edge of the core down to its south edge
set core_top [expr {$core_y + $core_height}]
set strip_bottom [dict create]
dict set strip_bottom lane0_even [expr {$core_top - $strip_height}]
dict set strip_bottom lane0_odd [expr {[dict get $strip_bottom lane0_even] - [dict get $channel_height lane0] - $strip_height}]
dict set strip_bottom narrow [expr {[dict get $strip_bottom lane0_odd] - [dict get $channel_height middle] - $strip_height}]
dict set strip_bottom lane1_even [expr {[dict get $strip_bottom narrow] - $strip_gap - $strip_height}]
dict set strip_bottom lane1_odd $core_y

# Centre each strip and place its macros west to east
set strip_span {}
foreach strip $strips {
    lassign $strip name orientation macros
    set widths [lmap inst $macros { expr {[[$inst getMaster] getWidth] / double($dbu)} }]
    set length [expr {[tcl::mathop::+ {*}$widths] + ([llength $macros] - 1) * $macro_gap}]
    set x [expr {$core_x + floor(($core_width - $length) / 2 / $site_width) * $site_width}]
    set y [dict get $strip_bottom $name]
    dict set strip_span $name [list $x [expr {$x + $length}] $y [expr {$y + $strip_height}]]
    foreach inst $macros width $widths {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        # Keep cells out of the halo, in global placement too
        lassign [macro_keep_out $inst $macro_halo $macro_pin_halo $dbu] x0 y0 x1 y1
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        set x [expr {$x + $width + $macro_gap}]
    }
    puts [format "macro_strips: %s strip %.1f um long at y %.2f, %s" $name $length $y $orientation]
}

# Count the nets that must cross each strip through the gaps at its ends
proc region_of_y {y strip_centres} {
    set region 0
    foreach centre $strip_centres { if {$y < $centre} { incr region } }
    return $region
}
set strip_centres [lmap name {lane0_even lane0_odd narrow lane1_odd} {
    lassign [dict get $strip_span $name] x0 x1 y0 y1
    expr {($y0 + $y1) / 2.0}
}]
set logic_region [dict create lane0 1 middle 2 lane1 3]
set crossings [lrepeat 4 0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set regions {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isCore]} {
            set channel middle
            if {[dict exists $channel_of_inst $inst]} { set channel [dict get $channel_of_inst $inst] }
            lappend regions [dict get $logic_region $channel]
        } elseif {[$inst isPlaced]} {
            set box [$iterm getBBox]
            lappend regions [region_of_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $strip_centres]
        }
    }
    if {[llength $regions] < 2} continue
    set low [tcl::mathfunc::min {*}$regions]
    set high [tcl::mathfunc::max {*}$regions]
    for {set strip $low} {$strip < $high} {incr strip} {
        lset crossings $strip [expr {[lindex $crossings $strip] + 1}]
    }
}
foreach name {lane0_even lane0_odd narrow lane1_odd} count $crossings {
    lassign [dict get $strip_span $name] x0 x1
    set gap [expr {min($x0 - $core_x, $core_x + $core_width - $x1)}]
    # Metal2 and Metal4 run north to south at 0.48 um, in both gaps
    set tracks [expr {int(2 * 2 * $gap / 0.48)}]
    puts [format "macro_strips: %d nets cross the %s strip, %d vertical tracks in its end gaps of %.1f um (%.0f%%)" \
              $count $name $tracks $gap [expr {100.0 * $count / $tracks}]]
}
