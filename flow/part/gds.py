# =============================================================================
# gds.py : routed DEF streamed out with the cells' layouts
# =============================================================================

import sys

import pya

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def_file    = def_path      # noqa: F821 (given by -rd)
lef_files   = lefs.split()  # noqa: F821
gds_files   = cells.split() # noqa: F821
layer_map   = map_file      # noqa: F821
output_file = output        # noqa: F821

# Cells of the memory's layout that the memory's own GDS leaves empty
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# Wires, vias and pins on the kit's stream layers: a pin's shape is drawn
# on the metal's datatype 0 and again on its pin datatype 2, with its label
# on datatype 25. LEF paths are absolute, so the vias do not depend on the
# DEF's folder.
config = pya.LEFDEFReaderConfiguration()
config.map_file               = layer_map
config.lef_files              = lef_files
config.read_lef_with_def      = False
config.dbu                    = 0.001
config.produce_cell_outlines  = False
config.produce_placement_blockages = False
config.produce_regions        = False
config.produce_obstructions   = False
config.produce_blockages      = False
config.produce_via_geometry   = True
config.produce_pins           = True
config.produce_lef_pins       = True
config.produce_labels         = True
config.produce_routing        = True
config.produce_special_routing = True
config.produce_fills          = True

options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# The LEF abstracts of the cells give way to their layouts. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files:
    layout.read(gds)

# Only the design's tree goes out, without the libraries' other cells.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)

missing = [cell.name for cell in streamed.each_cell()
           if cell.is_empty() and not cell.name.startswith(allowed_empty)]
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

streamed.write(output_file)
print(f"gds: {output_file}, {streamed.cells()} cells")
