# Damaged copy of release 1.3's final database for the floorplan check: one unused spare flip-flop's scan enable moves
# from its tie-low cell to the scan enable's pad net, so that the check must count it as a flip-flop outside the chains
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_sdfrbpq_1_[0-9]+$} [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "bad_spare_scan: no spare flip-flop"
}
set enable [[[$block findInst u_pad_test_scan_en] findITerm p2c] getNet]
set sce [$flop findITerm SCE]
$sce disconnect
$sce connect $enable
puts "bad_spare_scan: [$flop getName]/SCE moved to [$enable getName]"
write_db $::env(CHECK_DB)
