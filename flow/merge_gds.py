# GDS of the block: the routed DEF streamed with the kit's cell layouts
import sys

import klayout.db as db

platform, def_file, gds_file = sys.argv[1:4]
design = "oduxc"
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]

# Cells come in as empty shells and are filled from the kit's GDS below.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Library cells that the block does not use
top = layout.cell(design)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The register-file macros have no layout in the kit and stay empty, as
# black boxes; any other empty cell is an error.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeregfile"):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: cells without a layout: {' '.join(sorted(empty)[:10])}")

layout.write(gds_file)
