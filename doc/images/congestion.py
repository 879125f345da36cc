# Draws a congestion map of the block from its DEF and routing reports
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"Congestion map: {message}")


if len(sys.argv) not in (6, 7):
    fail("usage: congestion.py PLATFORM_DIR DEF CONGESTION_RPT ROUTER_DRC_RPT PNG [TITLE]")
platform, def_file, congestion_file, drc_file, png_file = sys.argv[1:6]
title = sys.argv[6] if len(sys.argv) == 7 else ""

# Violation boxes from a report
# Each entry starts with its "violation type:" line and carries exactly one
# bbox line. Every other line must be a known field, so that a change in the
# report format stops the map instead of thinning it out.
value = r"(-?\d+(?:\.\d+)?)"
bbox_line = re.compile(rf"^bbox = \(\s*{value},\s*{value}\s*\) - \(\s*{value},\s*{value}\s*\)(?: on Layer \S+)?$")


def read_boxes(path):
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    entries = 0
    entry_line = 0
    boxes = []
    with text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("violation type:"):
                if len(boxes) != entries:
                    fail(f"{path}:{entry_line}: violation entry without a box")
                entries += 1
                entry_line = number
            elif line.startswith(("srcs:", "comment:")):
                continue
            elif line.startswith("bbox"):
                match = bbox_line.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot parse the box in '{line}'")
                if len(boxes) != entries - 1:
                    fail(f"{path}:{number}: box outside a violation entry, or a second one in it")
                x1, y1, x2, y2 = (round(float(coordinate) * 1000) for coordinate in match.groups())
                boxes.append(db.Box(x1, y1, x2, y2))
            else:
                fail(f"{path}:{number}: unknown line '{line}'")
    if len(boxes) != entries:
        fail(f"{path}: {entries} violation entries but {len(boxes)} boxes")
    return boxes


overflow_boxes = read_boxes(congestion_file)
router_boxes = read_boxes(drc_file)

# Macro sizes from the LEFs
sizes = {}
for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
    master = None
    with open(f"{platform}/lef/{macro}.lef") as text:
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
outline_layer = layout.layer(db.LayerInfo(1, 0))
macro_layer = layout.layer(db.LayerInfo(2, 0))
router_layer = layout.layer(db.LayerInfo(3, 0))
overflow_layer = layout.layer(db.LayerInfo(4, 0))
title_layer = layout.layer(db.LayerInfo(5, 0))

# Die and macros from the DEF
# Only the header and COMPONENTS are read, since the nets make up most of a
# routed DEF.
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
dbu_per_micron = 1000
die = None
in_components = False
try:
    text = open(def_file)
except OSError as error:
    fail(f"cannot read {def_file}: {error.strerror}")
with text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(number) for number in re.findall(r"-?\d+", line)]
            scale = 1000.0 / dbu_per_micron
            die = db.Box(*(round(number * scale) for number in numbers[:4]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            _, master, x, y, orientation = match.groups()
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = round(int(x) * 1000.0 / dbu_per_micron)
            y0 = round(int(y) * 1000.0 / dbu_per_micron)
            top.shapes(macro_layer).insert(db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000)))
if die is None:
    fail(f"{def_file} has no DIEAREA")
top.shapes(outline_layer).insert(die)

# Violations
# An overflowing gcell edge is well under a micron across and a router
# violation a few nanometres, so both are enlarged to show at this scale.
for box in router_boxes:
    top.shapes(router_layer).insert(db.Box(box.center(), box.center()).enlarged(500, 500))
for box in overflow_boxes:
    top.shapes(overflow_layer).insert(box.enlarged(1500, 1500))

# Title above the die
# The view draws text in a bitmap font of fixed pixel size, but skips a text
# whose own size is too small to see, so the title is given the height of
# its band (6 um, about 18 px at this width).
margin = 2000
title_band = 6000 if title else 0
if title:
    top.shapes(title_layer).insert(db.Text(title, db.Trans(die.left, die.top + margin), title_band, 0))

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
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
show(macro_layer, 0xb0b0b0, 0x505050)
show(router_layer, 0xff8c00)
show(overflow_layer, 0xe00000, 0x800000)
show(outline_layer, 0xffffff, 0x000000, 1)
# The title's layer is white so that the dot that marks the text's origin
# does not show; the text itself takes the text color.
show(title_layer, 0xffffff)

frame = db.Box(die.left, die.bottom, die.right, die.top + title_band).enlarged(margin, margin)
view.zoom_box(frame.to_dtype(layout.dbu))
width = 1200
height = round(width * frame.height() / frame.width())
view.save_image(png_file, width, height)

print(f"Congestion map: {len(overflow_boxes)} overflowing gcell edges, {len(router_boxes)} router violations, written {png_file}")
