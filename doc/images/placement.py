# Draws doc/images/placement.png from a DEF of the block
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_file, png_file = sys.argv[1:4]

lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]

# Unit of a cell by its instance name, west to east; logic that synthesis
# renamed keeps no unit and is drawn grey.
units = [
    ("config", r"u_axi_regs|u_clock_root|u_\w*reset_sync|u_mfs_sync", 0xbcbd22),
    ("ingress", r"u_ingress_fifo|u_credit_return", 0x1f77b4),
    ("elastic", r"u_elastic_buffer|u_aligner", 0x2ca02c),
    ("measure", r"u_measure", 0x9467bd),
    ("mapper", r"u_mapper", 0xff7f0e),
    ("express", r"u_express_in", 0x8c564b),
    ("switch", r"u_switch", 0x17becf),
    ("egress", r"u_egress_fifo", 0xe377c2),
]

# Cell sizes from the LEFs
sizes = {}
for lef in lefs:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("oduxc")


def layer(number):
    return layout.layer(db.LayerInfo(number, 0))


outline_layer = layer(1)
macro_layer = layer(2)
other_layer = layer(3)
tap_layer = layer(4)
gate_layer = layer(5)
clock_layer = layer(6)
pin_layer = layer(7)
unit_layers = [layer(10 + index) for index in range(len(units))]
unit_patterns = [re.compile(pattern) for _, pattern, _ in units]

# Components, pins and die from the DEF
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
dbu_per_micron = 1000
section = None
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            scale = 1000.0 / dbu_per_micron
            top.shapes(outline_layer).insert(db.Box(*(round(value * scale) for value in numbers[:4])))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = round(int(x) * 1000.0 / dbu_per_micron)
            y0 = round(int(y) * 1000.0 / dbu_per_micron)
            box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
            if master.startswith("fakeregfile"):
                target = macro_layer
            elif master.startswith("TAPCELL"):
                target = tap_layer
            elif master.startswith("ICG"):
                target = gate_layer
                box = box.enlarged(1500, 1500)
            elif name.startswith(("clock_trunk", "clock_local", "clkbuf", "clkload")):
                target = clock_layer
            else:
                target = other_layer
                for pattern, unit_layer in zip(unit_patterns, unit_layers):
                    if pattern.match(name):
                        target = unit_layer
                        break
            top.shapes(target).insert(box)
        elif section == "pins":
            match = pin_place.search(line)
            if match:
                x0 = round(int(match.group(1)) * 1000.0 / dbu_per_micron)
                y0 = round(int(match.group(2)) * 1000.0 / dbu_per_micron)
                top.shapes(pin_layer).insert(db.Box(x0 - 400, y0 - 400, x0 + 400, y0 + 400))

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def show(layer_index, color, frame=None, pattern=0):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
show(tap_layer, 0xd0d0d0)
show(other_layer, 0xb0b0b0)
for (_, _, color), unit_layer in zip(units, unit_layers):
    show(unit_layer, color)
show(macro_layer, 0x505050, 0x000000)
show(clock_layer, 0x000000)
show(gate_layer, 0xd62728, 0x000000)
show(pin_layer, 0x000000)
show(outline_layer, 0xffffff, 0x000000, 1)

view.zoom_box(top.bbox().enlarged(1000, 1000).to_dtype(layout.dbu))
box = top.bbox()
width = 1200
height = round(width * (box.height() + 2000) / (box.width() + 2000))
view.save_image(png_file, width, height)
