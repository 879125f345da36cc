# GDS of the block: the routed DEF streamed with the kit's cell layouts
import sys
import klayout.db as db

platform, def_file, gds_file = sys.argv[1:4]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
layout.write(gds_file)
