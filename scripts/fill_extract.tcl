# Extraction with and without the metal fill
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract the routed design as it stands
if {$::env(FILL_TILES) eq ""} {
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    write_spef $::env(CHECK_OUT)
    puts "fill_extract: wrote $::env(CHECK_OUT) without fill"
    exit 0
}

# Draw the fill tiles as wires of one grounded net
# The extractor passes over DEF fill, so the tiles become a supply net's wires. A grounded tile couples more than a
# floating one, so the change that this gives is an upper bound.
set net [odb::dbNet_create $block PIPIT_FILL]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
set layers [dict create]
set count 0
set stream [open $::env(FILL_TILES)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            puts "fill_extract: FAIL no layer $name in the technology"
            exit 1
        }
        dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
}
close $stream
if {$count == 0} {
    puts "fill_extract: FAIL no fill tile in $::env(FILL_TILES)"
    exit 1
}
puts "fill_extract: $count fill tiles on [dict size $layers] layers"
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_OUT)
puts "fill_extract: wrote $::env(CHECK_OUT) with fill"
