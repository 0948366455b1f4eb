# Hand-off abstract, netlist and parasitics
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/pipit.lef

# Write the netlist with supply pins, without the physical-only cells, like the flow's own netlist
write_verilog -include_pwr_gnd -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
                                              sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000
                                              sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4
                                              sg13g2_fill_8} $out/pipit.pg.v

# Extract with the kit's rules, as the final stage does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_WORK)/nominal.spef
puts "handoff: wrote $out/pipit.lef, $out/pipit.pg.v and the nominal parasitics"
