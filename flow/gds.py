# GDS merge of the routed design
import re
import sys

import pya

# Read the routed DEF over the views it was made with, with the flow platform's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty the abstract cells, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Read the layouts of the cells, pads, bond pads and SRAMs into them
# The SRAM files share over a hundred subcells by name. Each is kept from the first file that has it, because a
# plain read adds the second file's copy on top and doubles the shapes. Emptied abstracts are ghost cells, which a
# read always fills.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in cell_files.split():
    layout.read(gds, cell_options)
    print(f"gds: read {gds}")

# Keep only the design's tree, and stop on a cell without a layout
# The SRAM layouts place bit-cell kit cells that the kit ships empty; those alone may stay so.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design_name)
merged_top.copy_tree(top)
kit_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and not kit_empty.match(cell.name))
if empty:
    print(f"gds: {len(empty)} cells have no layout, such as {empty[:5]}")
    sys.exit(1)

# Place the seal ring in the top cell
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_cell = merged.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
merged_top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

merged.write(out_file)
print(f"gds: wrote {out_file}, {merged.cells()} cells")
