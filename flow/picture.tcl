# Picture of the final layout
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/10_final.def

# Show the pads, macros and cells, with the grid's TopMetal2 straps over them
save_image -resolution 5.0 -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} -display_option {Layers/Metal4 false} -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} $::env(PICTURE)
