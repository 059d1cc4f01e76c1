import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--label", required=True)
arguments = parser.parse_args()

# ASAP7 stream numbers: drawing, pin shapes and pin labels of each metal
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING, PIN, TEXT = 0, 251, 2
BOUNDARY = (235, 0)

faults = []


def fault(text):
    faults.append(text)


# the abstract: size, pins with their shapes, and obstructions
macro = None
size = None
pins = {}
obstructions = {}
pin = None
layer = None
in_obstructions = False
for number, line in enumerate(open(arguments.lef), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "OBS":
        in_obstructions = True
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "END" and len(words) == 1 and in_obstructions:
        in_obstructions = False
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if len(words) != 5:
            sys.exit("%s: FAIL, line %d of %s not understood: %s" % (arguments.label, number, arguments.lef, line.strip()))
        box = db.DBox(*map(float, words[1:5]))
        if pin is not None:
            pins[pin].append((layer, box))
        elif in_obstructions:
            obstructions.setdefault(layer, []).append(box)
    elif words[0] in ("POLYGON", "PATH", "VIA"):
        sys.exit("%s: FAIL, %s on line %d of %s is not read" % (arguments.label, words[0], number, arguments.lef))
if macro is None or size is None or not pins:
    sys.exit("%s: FAIL, no macro, size or pins in %s" % (arguments.label, arguments.lef))

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(macro)
if top is None:
    sys.exit("%s: FAIL, no cell %s in %s" % (arguments.label, macro, arguments.gds))
dbu = layout.dbu


def index(number, datatype):
    return layout.find_layer(number, datatype)


def to_box(box):
    return (round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))


# size against the boundary
boundary = index(*BOUNDARY)
outline = top.dbbox_per_layer(boundary) if boundary is not None else top.dbbox()
if abs(outline.left) > dbu or abs(outline.bottom) > dbu:
    fault("outline starts at %.3f %.3f, not at the origin" % (outline.left, outline.bottom))
if abs(outline.width() - size[0]) > dbu or abs(outline.height() - size[1]) > dbu:
    fault("size %.3f x %.3f in the LEF, %.3f x %.3f in the GDS" % (size[0], size[1], outline.width(), outline.height()))

# pin shapes and labels of the top cell, layer by layer
shapes = {}
labels = {}
for metal, number in METALS.items():
    found = index(number, PIN)
    shapes[metal] = set()
    if found is not None:
        for shape in top.shapes(found).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                shapes[metal].add((box.left, box.bottom, box.right, box.top))
    found = index(number, TEXT)
    if found is not None:
        for shape in top.shapes(found).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text.trans.disp))

matched = {metal: set() for metal in METALS}
for name, rectangles in pins.items():
    if not rectangles:
        fault("pin %s has no shape in the LEF" % name)
    for metal, box in rectangles:
        if metal not in METALS:
            fault("pin %s on layer %s, which is no metal" % (name, metal))
        elif to_box(box) not in shapes[metal]:
            fault("pin %s: %s %s has no pin shape in the GDS" % (name, metal, box))
        else:
            matched[metal].add(to_box(box))
    if name not in labels:
        fault("pin %s has no label in the GDS" % name)
        continue
    for metal, point in labels[name]:
        inside = [box for layer, box in rectangles if layer == metal and to_box(box)[0] <= point.x <= to_box(box)[2]
                  and to_box(box)[1] <= point.y <= to_box(box)[3]]
        if not inside:
            fault("label %s on %s at %.3f %.3f lies on no shape of its LEF pin" % (name, metal, point.x * dbu, point.y * dbu))
for name in sorted(set(labels) - set(pins)):
    fault("label %s in the GDS names no LEF pin" % name)
for metal in METALS:
    for box in sorted(shapes[metal] - matched[metal])[:5]:
        fault("GDS pin shape on %s at %s is in no LEF pin" % (metal, " ".join("%.3f" % (value * dbu) for value in box)))

# every drawn metal inside the obstructions or the pins of its layer
for metal, number in METALS.items():
    found = index(number, DRAWING)
    drawn = top.dbbox_per_layer(found) if found is not None else db.DBox()
    covers = obstructions.get(metal, []) + [box for rectangles in pins.values() for layer, box in rectangles if layer == metal]
    if drawn.empty():
        if obstructions.get(metal):
            print("%s: note, %s is obstructed in the LEF and empty in the GDS" % (arguments.label, metal))
        continue
    if any(box.contains(drawn.p1) and box.contains(drawn.p2) for box in covers):
        continue
    region = db.Region(top.begin_shapes_rec(found))
    cover = db.Region()
    for box in covers:
        cover.insert(db.Box(*to_box(box)))
    left = region - cover
    if not left.is_empty():
        fault("%s: %d shapes of the GDS outside the LEF's obstructions and pins, first at %s" % (
            metal, left.count(), left.bbox().to_dtype(dbu)))

signal = sum(1 for rectangles in pins.values() if rectangles)
print("%s: %s %.3f x %.3f um, %d pins with %d shapes, obstructions on %s" % (
    arguments.label, macro, size[0], size[1], signal, sum(len(rectangles) for rectangles in pins.values()),
    " ".join(sorted(layer for layer in obstructions if layer in METALS))))
for text in faults[:20]:
    print("%s: %s" % (arguments.label, text))
if len(faults) > 20:
    print("%s: %d more" % (arguments.label, len(faults) - 20))
print("%s: %s, %d faults" % (arguments.label, "FAIL" if faults else "PASS", len(faults)))
sys.exit(1 if faults else 0)
