# Synthesis of the pipit die

# Take the output folder, file list, SDC and Liberty files (cells first, macros last)
lassign $argv out_dir file_list sdc_file
set liberty_files [lrange $argv 3 end]
set top $::env(DESIGN_TOP)

set_thread_count 8

# Read libraries
foreach lib $liberty_files {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Bar pads as logic, and scan flops until the scan swap
set_dont_use [list sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*]

# Keep every register, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates and supply pads
set kept [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_IOPad*"]
puts "synth: keeping [llength $kept] clock gates and pads"
set_dont_touch $kept

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Build
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/pipit.v
