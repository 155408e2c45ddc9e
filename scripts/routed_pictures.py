# Pictures of the routed layout

import os
import sys

import pya

DIE_WIDTH = 1600
CROP_WIDTH = 1200
OVERSAMPLING = 3
CROP_BANK = "g_engine[3].u_engine.u_bank0_b.u_ram"
SKIPPED_CELLS = ("fakeram", "FILLER", "TAPCELL", "DECAP")
SPECIAL = 10
VIA = 20


def log(message):
    print("routed_pictures: " + message)
    sys.stdout.flush()


def words(layout, text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height)


def place(layout, shapes, region, x, y):
    moved = region.moved(pya.DVector(x, y).to_itype(layout.dbu))
    shapes.insert(moved)
    return moved.bbox().to_dtype(layout.dbu)


def label(layout, text_shapes, back_shapes, text, centre, height):
    region = words(layout, text, height)
    size = region.bbox().to_dtype(layout.dbu)
    box = place(layout, text_shapes, region, centre.x - size.center().x, centre.y - size.center().y)
    back_shapes.insert(box.enlarged(height * 0.4, height * 0.4).to_itype(layout.dbu))


# Read the routed DEF over the kit's LEFs
lefs = os.environ["LEF_FILES"].split()
def_file = os.environ["DEF_FILE"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.special_routing_datatype = SPECIAL
config.via_geometry_datatype = VIA
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (199/0)"
config.macro_resolution_mode = 1
config.instance_property_name = "name"
layout = pya.Layout()
log("reading %s" % def_file)
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()
metal = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    metal[info.name.split(".")[0]] = info.layer
log("die %.1f x %.1f um" % (die.width(), die.height()))

# Collect the banks and the standard cells
# Vias are instances too, and only the DEF's components carry a name. Fill,
# tap and decap cells stay out, so the channels show their logic.
macros = top.shapes(layout.layer(200, 0))
cells = top.shapes(layout.layer(203, 0))
banks = {}
for inst in top.each_inst():
    name = inst.cell.name
    if inst.property("name") is None:
        continue
    if name.startswith("fakeram"):
        macros.insert(inst.bbox())
        banks[inst.property("name")] = inst.dbbox()
    elif not name.startswith(SKIPPED_CELLS):
        cells.insert(inst.bbox())
log("%d macros, %d logic cells" % (macros.size(), cells.size()))

# Stop on a missing bank
# KLayout returns status 0 after sys.exit, so the script raises instead.
if CROP_BANK not in banks:
    raise RuntimeError("no bank %s in %s" % (CROP_BANK, def_file))

# Frame the crop from the east bank's channel to the die edge
bank = banks[CROP_BANK]
sibling = banks[CROP_BANK.replace("_b.", "_a.")]
crop = pya.DBox(sibling.right - 5, max(bank.bottom - 9, die.bottom - 1),
                die.right + 1, min(bank.top + 9, die.top + 1))
top.shapes(layout.layer(215, 0)).insert(crop.to_itype(layout.dbu))

# Label the engines' channels on the die and the regions in the crop
die_text = top.shapes(layout.layer(211, 0))
die_back = top.shapes(layout.layer(212, 0))
crop_text = top.shapes(layout.layer(213, 0))
crop_back = top.shapes(layout.layer(214, 0))
for name, box in banks.items():
    if name.startswith("g_engine[") and "_b." in name:
        west = banks[name.replace("_b.", "_a.")]
        engine = name[len("g_engine["):name.index("]")]
        centre = pya.DPoint((west.right + box.left) / 2, box.center().y)
        label(layout, die_text, die_back, "engine " + engine, centre, 4.0)
label(layout, crop_text, crop_back, "bank b", bank.center(), 3.0)
label(layout, crop_text, crop_back, "channel", pya.DPoint((sibling.right + bank.left) / 2, bank.center().y), 3.0)
label(layout, crop_text, crop_back, "east band", pya.DPoint((bank.right + die.right) / 2, bank.center().y), 3.0)
centre_band = (bank.bottom + crop.bottom) / 2 if bank.bottom > die.center().y else (bank.top + crop.top) / 2
label(layout, crop_text, crop_back, "centre band", pya.DPoint(bank.center().x, centre_band), 3.0)

# Set up the view without instance frames or grid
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


def show(source, fill, frame=None, width=0, dither=0):
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.width = width
    node.dither_pattern = dither
    return view.insert_layer(view.end_layers(), node)


def source_of(name, datatype=0):
    return "%d/%d" % (metal[name], datatype)


# Draw the layers, each over the one before
# M2 to M4 go over M5 and M6 on purpose: they only run off the banks, so the
# channels read apart from the buses over the banks. Widths are in
# oversampled pixels, three to a pixel of the picture.
styles = [
    ("SRAM macro", "200/0", 0x1c2c50, 0xc8d4ff, 6),
    ("standard cells", "203/0", 0x4a4030, None, 0),
    ("M5, M6 supply", source_of("M5", SPECIAL), 0x505050, None, 0),
    ("", source_of("M6", SPECIAL), 0x505050, None, 0),
    ("M5 signal", source_of("M5"), 0xff9020, None, 0),
    ("M6 signal", source_of("M6"), 0xff3aa0, None, 0),
    ("M2 signal", source_of("M2"), 0x4868e0, None, 0),
    ("M3 signal", source_of("M3"), 0x38c070, None, 0),
    ("M4 signal", source_of("M4"), 0x30c0e0, None, 0),
    ("M7 signal", source_of("M7"), 0xe0e0ff, None, 0),
    ("M7 supply straps", source_of("M7", SPECIAL), 0xffe600, None, 0),
]
for text, source, fill, edge, width in styles:
    show(source, fill, frame=edge, width=width)
frame = show("215/0", 0xffffff, width=6, dither=1)
die_labels = [show("212/0", 0x101014), show("211/0", 0xffffff)]
crop_labels = [show("214/0", 0x101014), show("213/0", 0xffffff)]
show("216/0", 0xe0e0e0)

# Add the legend from the top layer down, and a 20 um scale bar
legend_text = top.shapes(layout.layer(216, 0))
sources = {text: source for text, source, fill, edge, width in styles}
order = ("M7 supply straps", "M7 signal", "M6 signal", "M5 signal", "M4 signal",
         "M3 signal", "M2 signal", "M5, M6 supply", "standard cells", "SRAM macro")
y = die.top - 6
for text in order:
    layer, datatype = [int(field) for field in sources[text].split("/")]
    swatch = pya.DBox(die.right + 6, y, die.right + 14, y + 5)
    top.shapes(layout.layer(layer, datatype)).insert(swatch.to_itype(layout.dbu))
    place(layout, legend_text, words(layout, text, 4.0), die.right + 17, y + 0.5)
    y -= 9
legend_text.insert(pya.DBox(die.right + 6, y + 1, die.right + 26, y + 2).to_itype(layout.dbu))
place(layout, legend_text, words(layout, "20 um", 4.0), die.right + 29, y)


def save(path, box, width, frame_visible, die_visible, crop_visible):
    frame.visible = frame_visible
    for node in die_labels:
        node.visible = die_visible
    for node in crop_labels:
        node.visible = crop_visible
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(path, width, height, 1, OVERSAMPLING, 1.0 / OVERSAMPLING, box, False)
    log("wrote %s, %d x %d, %.3f um a pixel" % (path, width, height, box.width() / width))


# Save the whole die with its legend and the crop
whole = pya.DBox(die.left - 3, die.bottom - 3, die.right + 80, die.top + 3)
save(os.environ["IMAGE_FILE"], whole, DIE_WIDTH, True, True, False)
save(os.environ["CROP_FILE"], crop, CROP_WIDTH, False, False, True)
