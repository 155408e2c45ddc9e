# Picture of the spare clusters

import os
import sys

import pya

IMAGE_WIDTH = 1200
OVERSAMPLING = 3
REACH = 40.0
LABEL_HEIGHT = 4.0
SKIPPED_CELLS = ("fakeram", "FILLER", "TAPCELL", "DECAP")
OUTLINE = (199, 0)
MACROS = (200, 0)
LOGIC = (203, 0)
SPARES = (204, 0)
REACHES = (205, 0)
CENTRES = (206, 0)
DIE = (207, 0)
LABEL_TEXT = (211, 0)
LABEL_BACK = (212, 0)
LEGEND_TEXT = (216, 0)


def log(message):
    print("spare_picture: " + message)
    sys.stdout.flush()


def shapes(pair):
    return top.shapes(layout.layer(*pair))


def words(text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height)


def place(pair, region, x, y):
    moved = region.moved(pya.DVector(x, y).to_itype(layout.dbu))
    shapes(pair).insert(moved)
    return moved.bbox().to_dtype(layout.dbu)


# Read the cluster plan
plan = {}
with open(os.environ["CLUSTERS"]) as lines:
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        plan[fields[0]] = pya.DPoint(float(fields[2]), float(fields[3]))
log("%d clusters planned in %s" % (len(plan), os.environ["CLUSTERS"]))

# Read the routed DEF
# Wires and vias are left out: they take most of the reading time and the
# picture does not show them. The reader then warns once for each of their
# layers, so its warnings are turned off.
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
layout = pya.Layout()
log("reading %s" % def_file)
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()
outline_layer = layout.find_layer(*OUTLINE)
log("die %.1f x %.1f um" % (die.width(), die.height()))

# Sort the instances
# Only the DEF's components carry a name. A cell's origin is the lower left
# corner of its placed outline, as in the DEF.
macros = shapes(MACROS)
logic = shapes(LOGIC)
spares = shapes(SPARES)
origins = {}
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    master = inst.cell.name
    if master.startswith("fakeram"):
        macros.insert(inst.bbox())
    elif name.startswith("spare_"):
        outline = inst.cell.dbbox_per_layer(outline_layer).transformed(inst.dcplx_trans)
        spares.insert(outline.to_itype(layout.dbu))
        cluster = name[len("spare_"):].split("_")[0]
        origins.setdefault(cluster, []).append(outline.p1)
    elif not master.startswith(SKIPPED_CELLS):
        logic.insert(inst.bbox())
log("%d macros, %d logic cells, %d spare cells in %d clusters"
    % (macros.size(), logic.size(), spares.size(), len(origins)))

# Stop without spare cells
# KLayout returns status 0 after sys.exit, so the script raises instead.
if not origins:
    raise RuntimeError("no spare cells (spare_*) in %s" % def_file)

# Compare centres with the plan
centres = {}
for cluster, points in sorted(origins.items()):
    centres[cluster] = pya.DPoint(sum(p.x for p in points) / len(points),
                                  sum(p.y for p in points) / len(points))
missing = sorted(set(plan) - set(centres))
unplanned = sorted(set(centres) - set(plan))
if missing:
    log("planned clusters without cells: %s" % " ".join(missing))
if unplanned:
    log("clusters not in the plan: %s" % " ".join(unplanned))
shifts = [(centres[c].distance(plan[c]), c) for c in centres if c in plan]
if shifts:
    shift, cluster = max(shifts)
    log("largest move of a centre from the plan: %.1f um (%s)" % (shift, cluster))

# Draw reaches and centres
# The diamond is drawn as edges, so clipping it to the die leaves no line
# along the die edge.
die_region = pya.Region(die.to_itype(layout.dbu))
reaches = shapes(REACHES)
marks = shapes(CENTRES)
for cluster, centre in centres.items():
    corners = [pya.DPoint(centre.x + REACH, centre.y), pya.DPoint(centre.x, centre.y + REACH),
               pya.DPoint(centre.x - REACH, centre.y), pya.DPoint(centre.x, centre.y - REACH)]
    diamond = pya.Region(pya.DPolygon(corners).to_itype(layout.dbu)).edges()
    reaches.insert(diamond & die_region)
    marks.insert(pya.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6).to_itype(layout.dbu))
shapes(DIE).insert(die_region.edges())

# Label the clusters
# Neighbouring clusters sit a few um apart, so each label takes the first
# free place above, below, right or left of its cells.
taken = []
for cluster, centre in sorted(centres.items(), key=lambda item: -item[1].y):
    cells = pya.DBox()
    for point in origins[cluster]:
        cells += point
    region = words(cluster, LABEL_HEIGHT)
    size = region.bbox().to_dtype(layout.dbu)
    gap = LABEL_HEIGHT * 0.5
    width, height = size.width() + LABEL_HEIGHT * 0.8, size.height() + LABEL_HEIGHT * 0.8
    candidates = [
        pya.DPoint(centre.x, cells.top + gap + height / 2),
        pya.DPoint(centre.x, cells.bottom - gap - height / 2),
        pya.DPoint(cells.right + gap + width / 2, centre.y),
        pya.DPoint(cells.left - gap - width / 2, centre.y),
    ]
    chosen = None
    for point in candidates:
        back = pya.DBox(point.x - width / 2, point.y - height / 2, point.x + width / 2, point.y + height / 2)
        if back.left < die.left or back.right > die.right or back.bottom < die.bottom or back.top > die.top:
            continue
        if not any(back.overlaps(other) for other in taken):
            chosen = back
            break
    if chosen is None:
        log("no free place for the label of %s, it overlaps another" % cluster)
        point = candidates[0]
        chosen = pya.DBox(point.x - width / 2, point.y - height / 2, point.x + width / 2, point.y + height / 2)
    taken.append(chosen)
    place(LABEL_TEXT, region, chosen.center().x - size.center().x, chosen.center().y - size.center().y)
    shapes(LABEL_BACK).insert(chosen.to_itype(layout.dbu))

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
# Widths are in oversampled pixels, three to a pixel of the picture.
show(LOGIC, 0x403a2a)
show(MACROS, 0x1c2c50, frame=0xc8d4ff, width=6)
show(DIE, 0x808080, width=3)
show(REACHES, 0x2c90b8, width=3)
show(SPARES, 0xffd000, frame=0xffd000, width=6)
show(CENTRES, 0xff4040)
show(LABEL_BACK, 0x101014, frame=0x606060, width=3)
show(LABEL_TEXT, 0xffffff)
show(LEGEND_TEXT, 0xe0e0e0)

# Add title and legend
total = sum(len(points) for points in origins.values())
title = "Release 1.2 spare cells: %d clusters, %d cells, %.0f um reach" % (len(centres), total, REACH)
place(LEGEND_TEXT, words(title, 5.0), die.left, die.top + 4)
legend = [
    ("SRAM macro", MACROS), ("logic cells", LOGIC), ("spare cells", SPARES),
    ("cluster centre", CENTRES), ("%.0f um reach" % REACH, REACHES),
]
x = die.left
y = die.bottom - 10
for text, pair in legend:
    swatch = pya.DBox(x, y, x + 6, y + 4)
    if pair == REACHES:
        corners = [pya.DPoint(x, y + 2), pya.DPoint(x + 3, y + 4.5),
                   pya.DPoint(x + 6, y + 2), pya.DPoint(x + 3, y - 0.5)]
        shapes(pair).insert(pya.Region(pya.DPolygon(corners).to_itype(layout.dbu)).edges())
    else:
        shapes(pair).insert(swatch.to_itype(layout.dbu))
    box = place(LEGEND_TEXT, words(text, 4.0), x + 9, y)
    x = box.right + 10
frame = pya.DBox(die.left - 3, die.bottom - 14, die.right + 3, die.top + 12)

# Save the picture
path = os.environ["OUT_FILE"]
height = int(round(IMAGE_WIDTH * frame.height() / frame.width()))
view.save_image_with_options(path, IMAGE_WIDTH, height, 1, OVERSAMPLING, 1.0 / OVERSAMPLING, frame, False)
log("wrote %s, %d x %d, %.3f um a pixel" % (path, IMAGE_WIDTH, height, frame.width() / IMAGE_WIDTH))
