# Picture of the worst paths on the placement

import os
import sys

import pya

IMAGE_WIDTH = 1200
OVERSAMPLING = 3
SKIPPED_CELLS = ("fakeram", "FILLER", "TAPCELL", "DECAP")
OUTLINE = (199, 0)
MACROS = (200, 0)
LOGIC = (203, 0)
SPARES = (204, 0)
DIE = (207, 0)
PATHS = [(220, 0), (221, 0), (222, 0), (223, 0), (224, 0)]
PATH_COLOURS = [0xff3030, 0xff9020, 0xffe040, 0x40e0ff, 0xc070ff]
ENDS = (230, 0)
LEGEND_TEXT = (216, 0)


def log(message):
    print("path_picture: " + message)
    sys.stdout.flush()


def shapes(pair):
    return top.shapes(layout.layer(*pair))


def words(text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height)


def place(pair, region, x, y):
    moved = region.moved(pya.DVector(x, y).to_itype(layout.dbu))
    shapes(pair).insert(moved)
    return moved.bbox().to_dtype(layout.dbu)


# Read the paths: slack, then the instances or ports along each
paths = []
with open(os.environ["PATHS"]) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            raise RuntimeError("a path line with fewer than two points in %s" % os.environ["PATHS"])
        paths.append((float(fields[0]), fields[1:]))
if not paths:
    raise RuntimeError("no paths in %s" % os.environ["PATHS"])
paths = paths[:len(PATHS)]
log("%d paths read from %s" % (len(paths), os.environ["PATHS"]))

# Read the placed DEF without wires
def_file = os.environ["DEF_FILE"]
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
config.produce_pins = True
layout = pya.Layout()
log("reading %s" % def_file)
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()

# Sort the instances and note each centre
# DEF escapes brackets in names, and the timer does not, so both are unescaped.
centres = {}
macros = shapes(MACROS)
logic = shapes(LOGIC)
spares = shapes(SPARES)
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = name.replace("\\", "")
    box = inst.dbbox()
    centres[name] = box.center()
    master = inst.cell.name
    if master.startswith("fakeram"):
        macros.insert(inst.bbox())
    elif name.startswith("spare_"):
        spares.insert(inst.bbox())
    elif not master.startswith(SKIPPED_CELLS):
        logic.insert(inst.bbox())
log("%d macros, %d logic cells, %d spare cells" % (macros.size(), logic.size(), spares.size()))

# Place the ports from the DEF's pins section
# KLayout gives no port names on its pin shapes, so the DEF is read here too.
ports = {}
with open(def_file) as text:
    units = 1000.0
    in_pins = False
    name = None
    for line in text:
        words_in_line = line.split()
        if words_in_line[:2] == ["UNITS", "DISTANCE"]:
            units = float(words_in_line[3])
        if words_in_line[:1] == ["PINS"]:
            in_pins = True
        elif words_in_line[:2] == ["END", "PINS"]:
            break
        elif in_pins and words_in_line[:1] == ["-"]:
            name = words_in_line[1].replace("\\", "")
        elif in_pins and name and ("PLACED" in words_in_line or "FIXED" in words_in_line):
            at = words_in_line.index("PLACED" if "PLACED" in words_in_line else "FIXED")
            ports[name] = pya.DPoint(float(words_in_line[at + 2]) / units, float(words_in_line[at + 3]) / units)
            name = None

# Draw each path as a line through the centres of its cells
die_region = pya.Region(die.to_itype(layout.dbu))
shapes(DIE).insert(die_region.edges())
for index, (slack, names) in enumerate(paths):
    points = []
    for name in names:
        point = centres.get(name) or ports.get(name)
        if point is None:
            raise RuntimeError("%s of a path is neither a placed instance nor a pin" % name)
        points.append(point)
    shapes(PATHS[index]).insert(pya.DPath(points, 1.2).to_itype(layout.dbu))
    for point in (points[0], points[-1]):
        shapes(ENDS).insert(pya.DBox(point.x - 1.8, point.y - 1.8, point.x + 1.8, point.y + 1.8).to_itype(layout.dbu))
    length = sum(points[k].distance(points[k + 1]) for k in range(len(points) - 1))
    log("path %d: %+.1f ps, %d cells, %.0f um of line, %s to %s"
        % (index + 1, slack, len(names), length, names[0], names[-1]))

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


def show(pair, fill, frame=None, width=0, dither=0):
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % pair
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.width = width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Draw the layers in order
show(LOGIC, 0x403a2a)
show(MACROS, 0x1c2c50, frame=0xc8d4ff, width=6)
show(SPARES, 0x30a060, frame=0x30a060, width=3)
show(DIE, 0x808080, width=3)
for pair, colour in zip(PATHS, PATH_COLOURS):
    show(pair, colour)
show(ENDS, 0xffffff)
show(LEGEND_TEXT, 0xe0e0e0)

# Add title and legend
title = os.environ.get("TITLE", "Worst setup paths")
place(LEGEND_TEXT, words(title, 5.0), die.left, die.top + 4)
x = die.left
y = die.bottom - 10
legend = [("SRAM macro", MACROS), ("spare cells", SPARES)]
legend += [("%+.0f ps" % slack, PATHS[index]) for index, (slack, names) in enumerate(paths)]
for text, pair in legend:
    shapes(pair).insert(pya.DBox(x, y, x + 6, y + 4).to_itype(layout.dbu))
    box = place(LEGEND_TEXT, words(text, 4.0), x + 9, y)
    x = box.right + 10
frame = pya.DBox(die.left - 3, die.bottom - 14, die.right + 3, die.top + 12)

# Save the picture
path = os.environ["OUT_FILE"]
height = int(round(IMAGE_WIDTH * frame.height() / frame.width()))
view.save_image_with_options(path, IMAGE_WIDTH, height, 1, OVERSAMPLING, 1.0 / OVERSAMPLING, frame, False)
log("wrote %s, %d x %d" % (path, IMAGE_WIDTH, height))
