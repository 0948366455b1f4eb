# Trial extraction with fill
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets' wire shapes by layer, grown by the fill's clearance
set clearance [expr {round($::env(FILL_CLEARANCE_UM) * $dbu)}]
set keep [dict create]
set stream [open $::env(CHANGED_SHAPES)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name x1 y1 x2 y2
    dict lappend keep $name [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] \
        [expr {$y2 + $clearance}]]
}
close $stream

# Draw release 1.3's fill tiles as one grounded net, leaving out those that the new wiring would displace
set net [odb::dbNet_create $block PIPIT_FILL]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
set count 0
set dropped 0
set stream [open $::env(FILL_TILES)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name x1 y1 x2 y2
    set clash 0
    if {[dict exists $keep $name]} {
        foreach box [dict get $keep $name] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr dropped
        continue
    }
    odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
}
close $stream
puts "trial_extract: $count fill tiles drawn, $dropped left out beside the changed nets"
if {$count == 0} {
    puts "trial_extract: FAIL no fill tile drawn"
    exit 1
}
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_OUT)
