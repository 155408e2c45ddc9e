# Picture of a metal-only patch

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_routes  # noqa: E402

IMAGE_WIDTH = 1200
OVERSAMPLING = 3
MARGIN = 6.0
WIRE_WIDTH = 0.12
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")
OUTLINE = (199, 0)
CELLS = (203, 0)
MACROS = (200, 0)
SPARES = (204, 0)
USED = (205, 0)
TOUCHED = (206, 0)
LEGEND_TEXT = (216, 0)
LABEL_TEXT = (217, 0)
WIRE_LAYERS = {"M1": (101, 0), "M2": (102, 0), "M3": (103, 0), "M4": (104, 0), "M5": (105, 0), "M6": (106, 0),
               "M7": (107, 0)}
WIRE_COLOURS = {"M1": 0x9090ff, "M2": 0x40c0ff, "M3": 0x40ff80, "M4": 0xffff40, "M5": 0xff9040, "M6": 0xff40a0,
                "M7": 0xffffff}


def log(message):
    print("patch_picture: " + message)
    sys.stdout.flush()


def shapes(pair):
    return top.shapes(layout.layer(*pair))


def words(text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height)


def place(pair, region, x, y):
    moved = region.moved(pya.DVector(x, y).to_itype(layout.dbu))
    shapes(pair).insert(moved)
    return moved.bbox().to_dtype(layout.dbu)


# Read the changed nets' wires and the pins that the patch moved
old_def, new_def = os.environ["OLD_DEF"], os.environ["NEW_DEF"]
old, units = compare_routes.read_def(old_def)
new, _ = compare_routes.read_def(new_def)
old_nets = compare_routes.read_nets(old["NETS"])
new_nets = compare_routes.read_nets(new["NETS"])
changed = {name: route for name, (pins, route) in new_nets.items()
           if name not in old_nets or old_nets[name] != (pins, route)}
touched = set()
for name in changed:
    before = set(old_nets.get(name, ((), []))[0])
    for inst, pin in set(new_nets[name][0]) ^ before:
        if inst != "PIN":
            touched.add(inst)
if not changed:
    raise RuntimeError("no net changed between %s and %s" % (old_def, new_def))
log("%d changed nets, %d cells with a moved pin" % (len(changed), len(touched)))

# Read the cells of the new DEF
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (%d/%d)" % OUTLINE
config.macro_resolution_mode = 1
config.instance_property_name = "name"
layout = pya.Layout()
log("reading %s" % new_def)
layout.read(new_def, options)
top = layout.top_cell()
outline_layer = layout.find_layer(*OUTLINE)

# Draw the changed nets' wires, each layer in its colour
area = pya.DBox()
for name, route in changed.items():
    for element in route:
        if element[0] != "wire" or element[1] not in WIRE_LAYERS:
            continue
        (x1, y1), (x2, y2) = element[2], element[3]
        box = pya.DBox(x1 / units - WIRE_WIDTH, y1 / units - WIRE_WIDTH, x2 / units + WIRE_WIDTH,
                       y2 / units + WIRE_WIDTH)
        shapes(WIRE_LAYERS[element[1]]).insert(box.to_itype(layout.dbu))
        area += box
frame = area.enlarged(MARGIN, MARGIN)
log("patch area %.1f to %.1f um in x, %.1f to %.1f um in y" % (area.left, area.right, area.bottom, area.top))

# Draw the cells in the frame, with the used spares, the other spares and the cells whose pins moved
counts = {"cells": 0, "spares": 0, "used": 0, "touched": 0}
used = []
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.cell.name.startswith(SKIPPED_CELLS):
        continue
    outline = inst.cell.dbbox_per_layer(outline_layer).transformed(inst.dcplx_trans)
    if not outline.overlaps(frame):
        continue
    if inst.cell.name.startswith("fakeram"):
        shapes(MACROS).insert(outline.to_itype(layout.dbu))
        continue
    if name in touched and name.startswith("spare_"):
        pair, key = USED, "used"
    elif name in touched:
        pair, key = TOUCHED, "touched"
    elif name.startswith("spare_"):
        pair, key = SPARES, "spares"
    else:
        pair, key = CELLS, "cells"
    shapes(pair).insert(outline.to_itype(layout.dbu))
    counts[key] += 1
    if key == "touched":
        place(LABEL_TEXT, words(name, 0.6), outline.left, outline.top + 0.2)
    elif key == "used":
        used.append((name, outline))

# Label the used spares in a column beside them, since they sit side by side
used.sort(key=lambda item: item[1].left)
for index, (name, outline) in enumerate(used):
    y = frame.top - 2.0 - 1.0 * index
    place(LABEL_TEXT, words(name, 0.6), frame.left + 0.5, y)
    shapes(LABEL_TEXT).insert(pya.DBox(outline.center().x - 0.015, outline.top, outline.center().x + 0.015,
                                       y).to_itype(layout.dbu))
log("%(cells)d cells, %(spares)d unused spares, %(used)d used spares, %(touched)d other cells with a moved pin"
    % counts)

# Set up the view
view = pya.LayoutView()
view.set_config("background-color", "#101014")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(pair, fill, frame_colour=None, width=0):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % pair
    node.fill_color = fill
    node.frame_color = fill if frame_colour is None else frame_colour
    node.width = width
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


# Draw the layers in order
show(MACROS, 0x1c2c50, frame_colour=0xc8d4ff, width=3)
show(CELLS, 0x403a2a, frame_colour=0x605a4a, width=1)
show(SPARES, 0x6a5a10, frame_colour=0xa08a20, width=1)
show(TOUCHED, 0x505070, frame_colour=0xc8c8ff, width=4)
show(USED, 0xffd000, frame_colour=0xffd000, width=4)
for layer_name in sorted(WIRE_LAYERS):
    show(WIRE_LAYERS[layer_name], WIRE_COLOURS[layer_name])
show(LABEL_TEXT, 0xffffff)
show(LEGEND_TEXT, 0xe0e0e0)

# Add title and legend
title = "Release 1.3 metal-only patch: %d spares, %d changed nets" % (counts["used"], len(changed))
place(LEGEND_TEXT, words(title, 1.4), frame.left, frame.top + 1.0)
legend = [("SRAM macro", MACROS), ("cells", CELLS), ("unused spares", SPARES), ("used spares", USED), ("cells with a moved pin", TOUCHED)]
legend += [(layer_name, WIRE_LAYERS[layer_name]) for layer_name in sorted(WIRE_LAYERS)]
x = frame.left
y = frame.bottom - 2.6
for text, pair in legend:
    shapes(pair).insert(pya.DBox(x, y, x + 1.5, y + 1.0).to_itype(layout.dbu))
    box = place(LEGEND_TEXT, words(text, 1.0), x + 2.0, y)
    x = box.right + 2.0
view_frame = pya.DBox(frame.left - 1, frame.bottom - 3.5, max(frame.right, x) + 1, frame.top + 3.0)

# Save the picture
path = os.environ["OUT_FILE"]
height = int(round(IMAGE_WIDTH * view_frame.height() / view_frame.width()))
view.save_image_with_options(path, IMAGE_WIDTH, height, 1, OVERSAMPLING, 1.0 / OVERSAMPLING, view_frame, False)
log("wrote %s, %d x %d, %.3f um a pixel" % (path, IMAGE_WIDTH, height, view_frame.width() / IMAGE_WIDTH))
