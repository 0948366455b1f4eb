# Swap every flip-flop for its scan twin
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_settings.tcl
read_db $::env(RESULTS)/2_power_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set enable_net [[[$block findInst u_pad_test_scan_en] findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: the test_scan_en pad drives no net"
}

# Replace each flip-flop, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net

    # Hold the scan input at the flop's own output until the chains are stitched
    set output [[$scan_flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}__scan_out]
        [$scan_flop findITerm Q] connect $output
    }
    [$scan_flop findITerm SCD] connect $output
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Count the flops left unswapped
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
        && ![string match sg13g2_*gcp* [$master getName]]} {
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
global_connect
puts "scan_swap: $swapped flip-flops swapped to their scan twins, $left left"
save_stage 3_scan_swap
