"""Small picture of a placed block from its DEF: cells grey, memories blue, blockages amber, pins red."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
lefs += [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
lefs += sys.argv[3:]

sizes = {}
for lef in lefs:
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("placed")
kinds = ("die", "cell", "macro", "blockage", "pin")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


# die edge as a thin frame
x1, y1, x2, y2 = die
for edge in (box(x1, y1, x2, y1 + 0.3), box(x1, y2 - 0.3, x2, y2), box(x1, y1, x1 + 0.3, y2), box(x2 - 0.3, y1, x2, y2)):
    cell.shapes(layers["die"]).insert(edge)

components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components):
    # fill and decap cells would paint every row grey
    if master.startswith(("FILLER", "DECAP")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    kind = "macro" if master.startswith(("fakeram", "fakeregfile", "kelvin_slice")) else "cell"
    cell.shapes(layers[kind]).insert(box(x, y, x + width, y + height))

blockages = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1) if blockages else ""):
    cell.shapes(layers["blockage"]).insert(box(*[float(v) / units for v in rect]))

pins = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
for pin in pins.split(";\n"):
    if "USE POWER" in pin or "USE GROUND" in pin:
        continue
    placed = re.search(r"PLACED \( (\S+) (\S+) \)", pin)
    if placed:
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        cell.shapes(layers["pin"]).insert(box(x - 0.3, y - 0.6, x + 0.3, y + 0.6))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
styles = {"die": (0x000000, 0), "cell": (0x8a8a8a, 0), "macro": (0x3050c0, 0), "blockage": (0xe0a000, 1), "pin": (0xd02020, 0)}
for number, kind in enumerate(kinds, 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color, props.dither_pattern = styles[kind]
    props.frame_color = styles[kind][0]
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_file, 480, int(480 * (die[3] - die[1]) / (die[2] - die[0])))
