import re
import sys

import pya

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are given by absolute path, so the DEF can be streamed from any folder without losing its vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# CELL VIEWS
# Each abstract from the LEF files is replaced by the cell of the same name from the kit's GDS.
replaced = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if not cell.is_top():
            continue
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Vias of the DEF come in as cells of their own, so only the cells that the LEF files define must be replaced.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
missing = sorted((used & macros) - replaced)
if missing:
    print("no GDS view for: " + " ".join(missing))
    sys.exit(1)

layout.write(out)
print(f"{out}: {len(used & macros)} cell views merged under {top.name}")
