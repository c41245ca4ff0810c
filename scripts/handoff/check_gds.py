"""Check a hand-off GDS against its abstract LEF: outline, and every pin's shapes and name."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# layer map of the kit's own KLayout technology: name, name.PIN, name.LABEL
tech = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
with open(tech) as file:
    entries = re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", file.read())
layer_map = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
if "M1.PIN" not in layer_map:
    sys.exit(f"FAIL gds: no layer map found in {tech}")


# LEF of one macro: SIZE, ORIGIN and each pin's rectangles by layer
def read_lef(path, top):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    units = 1000.0
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#")[0].strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != top:
                if keyword == "DATABASE":
                    units = float(words[2])
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section == "pin":
                layer = words[1]
            elif keyword == "RECT" and section == "pin":
                if len(words) != 5 or layer is None:
                    sys.exit(f"FAIL gds: unparsed line {number} of {path}: {line}")
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
                section = None
            elif section == "pin" and keyword not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                sys.exit(f"FAIL gds: unparsed line {number} of {path}: {line}")
    if size is None:
        sys.exit(f"FAIL gds: no MACRO {top} with a SIZE in {path}")
    return size, origin, pins, units


size, origin, pins, units = read_lef(args.lef, args.top)

layout = db.Layout()
layout.read(args.gds)
cells = [cell.name for cell in layout.top_cells()]
if cells != [args.top]:
    sys.exit(f"FAIL gds {args.gds}: top cells {cells}, expected {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


def to_box(rect):
    return db.Box(*(round(value / dbu) for value in rect))


faults = []

# outline: the top cell's extent, every layer included
outline = db.DBox(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
if top.bbox() != to_box((outline.left, outline.bottom, outline.right, outline.top)):
    faults.append(f"bounding box {top.dbbox()} differs from the LEF outline {outline}")


def layer_index(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


# pins: each rectangle covered by shapes of its layer at the top level, and
# the pin's name as a text on the layer within one of its rectangles
covered = 0
named = 0
for pin, rects in pins.items():
    if not rects:
        faults.append(f"pin {pin} has no rectangle in the LEF")
        continue
    found_name = False
    for layer, rect in rects:
        box = to_box(rect)
        shapes = db.Region()
        for purpose in (layer + ".PIN", layer):
            index = layer_index(purpose)
            if index is not None:
                for shape in top.shapes(index).each_overlapping(box):
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        shapes.insert(shape.polygon)
        if (db.Region(box) - shapes).is_empty():
            covered += 1
        else:
            faults.append(f"pin {pin} {layer} {rect} is not covered in the GDS")
        for purpose in (layer + ".LABEL", layer + ".PIN"):
            index = layer_index(purpose)
            if index is None:
                continue
            for shape in top.shapes(index).each_overlapping(box.enlarged(1, 1)):
                if shape.is_text() and shape.text_string == pin and box.contains(shape.text_pos):
                    found_name = True
    if found_name:
        named += 1
    else:
        faults.append(f"pin {pin} has no label in the GDS on its rectangles")

rect_count = sum(len(rects) for rects in pins.values())
summary = (f"{os.path.basename(args.gds)} against {os.path.basename(args.lef)}: outline {size[0]} x {size[1]} um, "
           f"{len(pins)} pins, {covered} of {rect_count} rectangles covered, {named} pins labelled")
for fault in faults[:20]:
    print(f"differs: {fault}")
if faults:
    print(f"FAIL gds {summary}, {len(faults)} faults")
    sys.exit(1)
print(f"PASS gds {summary}")
