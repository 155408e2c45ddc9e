# Abstract against the GDS and the DEF

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
parser.add_argument("--top", required=True)
args = parser.parse_args()

failures = 0
SUPPLIES = ("VDD", "VSS")
METALS = [f"M{index}" for index in range(1, 10)]


def check(ok, message):
    global failures
    print(("pass: " if ok else "FAIL: ") + message)
    failures += 0 if ok else 1


def nm(value, units=1):
    return round(float(value) * 1000 / units)


def shown(items, count=5):
    items = sorted(items)
    return ", ".join(str(item) for item in items[:count]) + (" ..." if len(items) > count else "")


# Abstract: outline, pins and obstructions in nm
with open(args.lef) as handle:
    lef = handle.read()
macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\b(.*?)^END\s+{re.escape(args.top)}\b", lef, re.M | re.S).group(1)
width, height = (nm(value) for value in re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups())
origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)", macro)
lef_origin = (nm(origin.group(1)), nm(origin.group(2))) if origin else (0, 0)


def lef_rects(text):
    rects = set()
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (nm(value) for value in words[1:5])
            rects.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rects


lef_pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro, re.M | re.S):
    lef_pins[pin.group(1)] = lef_rects(pin.group(2))
obstruction = lef_rects(re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", macro, re.M | re.S).group(1))

# DEF: die, pins, supply stripes and the layers that carry wires
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
          "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def placed(layer, box, x, y, orient):
    a, b, c, d = ORIENT[orient]
    (x0, y0), (x1, y1) = box
    xs = (a * x0 + b * y0 + x, a * x1 + b * y1 + x)
    ys = (c * x0 + d * y0 + y, c * x1 + d * y1 + y)
    return (layer, min(xs), min(ys), max(xs), max(ys))


def_pins = {}
stripes = {}
wired = set()
section = None
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [nm(words[i], units) for i in (2, 3, 6, 7)]
        elif words[0] in ("PINS", "SPECIALNETS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                name = words[1].replace("\\", "")
                def_pins[name] = set()
                shapes = []
            elif words[:2] == ["+", "PORT"]:
                shapes = []
            elif words[:2] == ["+", "LAYER"]:
                shapes.append((words[2], ((nm(words[4], units), nm(words[5], units)),
                                          (nm(words[8], units), nm(words[9], units)))))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y, orient = nm(words[3], units), nm(words[4], units), words[6]
                def_pins[name] |= {placed(layer, box, x, y, orient) for layer, box in shapes}
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)"
                              r"\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match:
                layer, half = match.group(1), nm(match.group(2), units) // 2
                x0, y0 = nm(match.group(3), units), nm(match.group(4), units)
                x1 = x0 if match.group(5) == "*" else nm(match.group(5), units)
                y1 = y0 if match.group(6) == "*" else nm(match.group(6), units)
                wired.add(layer)
                if layer == "M7":
                    if x0 == x1:
                        rect = (layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        rect = (layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    stripes.setdefault(net, set()).add(rect)
            else:
                wired.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line))
        elif section == "NETS":
            wired.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line))

# GDS: layer map, die marker, pin shapes and their labels
with open(args.lyt) as handle:
    layer_map = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", handle.read()))
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
scale = layout.dbu * 1000


def gds_layer(name):
    layer, datatype = map(int, layer_map[name].split("/"))
    return layout.find_layer(layer, datatype)


def gds_box(box):
    return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))


gds_pins = {}
labels = {}
for metal in METALS:
    pin_layer, label_layer = gds_layer(f"{metal}.PIN"), gds_layer(f"{metal}.LABEL")
    if pin_layer is None:
        continue
    rects = [gds_box(shape.bbox()) for shape in top.shapes(pin_layer).each() if not shape.is_text()]
    texts = [shape for shape in top.shapes(label_layer).each() if shape.is_text()] if label_layer is not None else []
    for text in texts:
        x, y = round(text.text_pos.x * scale), round(text.text_pos.y * scale)
        labels.setdefault(text.text_string, []).append((metal, x, y))
    for rect in rects:
        gds_pins.setdefault(metal, set()).add(rect)

# Outline
die_marker = gds_layer("DIEAREA")
gds_die = gds_box(top.bbox_per_layer(die_marker)) if die_marker is not None else None
lef_outline = (lef_origin[0], lef_origin[1], lef_origin[0] + width, lef_origin[1] + height)
check(tuple(die) == lef_outline and gds_die == lef_outline,
      f"outline {width / 1000} x {height / 1000} um equals the DEF's die {tuple(die)} and the GDS's die marker {gds_die}")

# Signal pins: layer, shape and edge in all three
signals = sorted(name for name in lef_pins if name not in SUPPLIES)
def_signals = sorted(name for name in def_pins if name not in SUPPLIES)
check(signals == def_signals, f"the LEF and the DEF have the same {len(signals)} signal pins "
      f"({len(set(signals) - set(def_signals))} only in the LEF, {len(set(def_signals) - set(signals))} only in the DEF)")
unlabelled = [name for name in signals if name not in labels]
check(not unlabelled, f"every signal pin has a label in the GDS ({len(unlabelled)} have not: {shown(unlabelled)})")

differ = []
off_gds = []
edges = {}
for name in signals:
    rects = lef_pins[name]
    if rects != def_pins.get(name):
        differ.append(name)
    for metal, x, y in labels.get(name, []):
        hits = [rect for rect in gds_pins.get(metal, ()) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
        if not hits or {(metal,) + hits[0]} != rects:
            off_gds.append(name)
    for layer, x0, y0, x1, y1 in rects:
        edge = "west" if x0 == 0 else "east" if x1 == width else "north" if y1 == height else \
            "south" if y0 == 0 else "inside"
        edges.setdefault((edge, layer), []).append(name)
check(not differ, f"every signal pin has the DEF's layer and shape ({len(differ)} differ: {shown(differ)})")
check(not off_gds, f"every signal pin's label in the GDS lies on a pin shape of the LEF's layer and shape "
      f"({len(off_gds)} do not: {shown(off_gds)})")
lef_shapes = {layer: {rect[1:] for name in signals for rect in lef_pins[name] if rect[0] == layer}
              for layer in {rect[0] for name in signals for rect in lef_pins[name]}}
extra = {layer: len(gds_pins.get(layer, set()) - shapes) for layer, shapes in lef_shapes.items()}
check(not any(extra.values()), "the GDS has no signal pin shape that the LEF lacks ("
      + ", ".join(f"{count} on {layer}" for layer, count in sorted(extra.items())) + ")")
for (edge, layer), names in sorted(edges.items()):
    print(f"views: {edge} edge, {layer}: {len(names)} pins")
check(all(edge != "inside" for edge, layer in edges), "every signal pin touches an edge of the outline")

# Supply straps on M7
lef_straps = set().union(*(lef_pins.get(name, set()) for name in SUPPLIES))
for name in SUPPLIES:
    rects = lef_pins.get(name, set())
    layers = {rect[0] for rect in rects}
    gds_label = [label for label in labels.get(name, []) if label[0] == "M7"]
    labelled = bool(gds_label) and any(rect[1] <= gds_label[0][1] <= rect[3] and rect[2] <= gds_label[0][2] <= rect[4]
                                       for rect in rects)
    check(layers == {"M7"} and rects == def_pins.get(name) and rects == stripes.get(name) and labelled,
          f"{name}: {len(rects)} straps on {', '.join(sorted(layers)) or 'no layer'} equal the DEF's pin "
          f"({len(def_pins.get(name, ()))}) and M7 stripes ({len(stripes.get(name, ()))}), GDS label on one of them")
gds_straps = {("M7",) + rect for rect in gds_pins.get("M7", set())}
check(gds_straps == lef_straps, f"the GDS's M7 pin shapes equal the LEF's {len(lef_straps)} straps "
      f"({len(gds_straps - lef_straps)} only in the GDS, {len(lef_straps - gds_straps)} only in the LEF)")

# Obstructions against the layers that the layout uses
blocked = {}
for layer, x0, y0, x1, y1 in obstruction:
    blocked.setdefault(layer, []).append((x0, y0, x1, y1))
drawn = {}
for metal in METALS:
    index = gds_layer(metal)
    if index is not None and not top.bbox_per_layer(index).empty():
        drawn[metal] = gds_box(top.bbox_per_layer(index))
for metal in METALS:
    boxes = blocked.get(metal, [])
    covers = lambda box: any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in boxes)
    if metal in drawn or metal in wired:
        extent = "the whole outline" if covers(lef_outline) else f"{len(boxes)} rectangles"
        check(metal in drawn and covers(drawn[metal]),
              f"{metal} carries wires in the DEF and shapes in the GDS within {drawn.get(metal)} nm, "
              f"and the LEF blocks {extent} over them")
    else:
        pins_here = [name for name, rects in lef_pins.items() if any(rect[0] == metal for rect in rects)]
        check(not boxes and not pins_here,
              f"{metal} is free in the GDS and the DEF, and the LEF neither blocks it nor has a pin on it")
others = sorted(set(blocked) - set(METALS))
print(f"views: the LEF also blocks {', '.join(others) or 'no other layer'}; "
      f"the obstructions overlap the pins on {', '.join(sorted({r[0] for r in lef_straps} | {r[0] for n in signals for r in lef_pins[n]}))}")

if failures:
    print(f"views: {failures} checks of the abstract against the layout failed")
    sys.exit(1)
print("views: the abstract matches the GDS and the DEF")
