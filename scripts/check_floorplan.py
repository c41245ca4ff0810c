#!/usr/bin/env python3
"""Hold the placed kelvin_slice (a DEF written from its database) and the flow's settings to the floorplan targets."""
import argparse
import fnmatch
import math
import os
import re
import sys

# Targets of the slice floorplan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.04   # placed cells, taps and memories over the core
# Before the clock tree, the tree and hold repair are still to come: they took
# the slice from 48.7% placed to 53.8% routed, so a placed database may lie
# that much lower.
TREE_AND_REPAIR_GROWTH = 0.06
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
MIN_HALO_UM = 2.0
TOP_SIGNAL_LAYER = "M6"
SPINE_PIN_LAYERS = {"M3", "M5"}
OUTER_PIN_LAYERS = {"M5"}
OUTER_GROUPS = ["media_*"]
CLOCK_OFFSET_UM = 2.0
GRID_UM = 0.005
M4_PITCH_UM = 0.048            # memories stand on the M4 track grid, up to a pitch inside the core
ROW_HEIGHT_UM = 0.27
CHANNEL_MAX_UM = 10.0          # plain channel between the two slices of a row at the top

MEMORIES = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    """The Tcl settings file: one 'set name value' or 'set name {list}' a line."""
    settings = {}
    for name, braced, plain in re.findall(r"^set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", open(path).read(), re.M):
        settings[name] = braced.split() if braced or plain == "" else plain
    return settings


def layer_number(name):
    return int(name[1:])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    core = [min(float(r[0]) for r in rows) / units, min(float(r[1]) for r in rows) / units, 0.0, 0.0]
    for x, y, count_x, count_y, step_x, step_y in rows:
        core[2] = max(core[2], (float(x) + int(count_x) * float(step_x)) / units)
        core[3] = max(core[3], float(y) / units + ROW_HEIGHT_UM)
    instances = []
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|UNPLACED)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+))?", components):
        if status == "UNPLACED":
            instances.append({"name": name, "master": master, "placed": False})
            continue
        width, height, kind = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        instances.append({"name": name, "master": master, "placed": True, "kind": kind,
                          "orient": ORIENTATIONS[orient], "box": (x, y, x + width, y + height)})
    pins = []
    section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1) if layer else None,
                     "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None})
    return die, core, instances, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    settings = read_settings(args.settings)
    top_settings = read_settings(args.top_settings)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in MEMORIES]
    sizes = read_lef_sizes(lefs)
    die, core, instances, pins = read_def(args.def_file, sizes)

    # Rows are cut under the memories, so the core also spans the memories' boxes.
    for memory in (i for i in instances if i["placed"] and i["master"] in MEMORIES):
        core = [min(core[0], memory["box"][0]), min(core[1], memory["box"][1]),
                max(core[2], memory["box"][2]), max(core[3], memory["box"][3])]

    # settings against the targets
    check(abs(float(settings["utilization"]) - UTILIZATION) < 1e-9, f"settings: utilization {settings['utilization']}, target {UTILIZATION}")
    check(abs(float(settings["aspect"]) - ASPECT) < 1e-9, f"settings: aspect {settings['aspect']}, target {ASPECT}")
    check(float(settings["macro_halo"]) >= MIN_HALO_UM, f"settings: macro halo {settings['macro_halo']} um, at least {MIN_HALO_UM}")
    for key in ("signal_layers", "clock_layers"):
        top = max(settings[key], key=layer_number)
        check(layer_number(top) <= layer_number(TOP_SIGNAL_LAYER), f"settings: {key} reach {top}, above {TOP_SIGNAL_LAYER}")
    check(set(settings["spine_pin_layers"]) <= SPINE_PIN_LAYERS, f"settings: spine pins on {settings['spine_pin_layers']}, allowed {sorted(SPINE_PIN_LAYERS)}")
    check(set(settings["outer_pin_layers"]) <= OUTER_PIN_LAYERS, f"settings: outer pins on {settings['outer_pin_layers']}, allowed {sorted(OUTER_PIN_LAYERS)}")
    check(settings["spine_edge"] == "bottom" and settings["outer_edge"] == "top",
          f"settings: spine edge {settings['spine_edge']} and outer edge {settings['outer_edge']}, target bottom and top")
    check(sorted(settings["outer_groups"]) == sorted(OUTER_GROUPS), f"settings: outer groups {settings['outer_groups']}, target {OUTER_GROUPS}")

    # outline and utilization
    width, depth = die[2] - die[0], die[3] - die[1]
    check(abs(depth / width - ASPECT) <= ASPECT_TOLERANCE, f"outline: depth/width {depth / width:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")

    # channel at the top
    # The top's floorplan widens the channel from its least until a row's two
    # slices stand a whole M5 strap pitch apart (flow/scripts/top_floorplan.tcl),
    # and stops when it passes channel_max. The same sum on the placed width
    # finds a slice that would stop it before the slice is routed.
    least = float(top_settings["slice_channel"])
    pitch = float(top_settings["m5_strap_pitch"])
    channel = pitch * math.ceil((width + least) / pitch) - width
    check(float(top_settings["channel_max"]) <= CHANNEL_MAX_UM,
          f"settings: top channel_max {top_settings['channel_max']} um, target at most {CHANNEL_MAX_UM}")
    check(channel <= CHANNEL_MAX_UM,
          f"channel: {channel:.2f} um between the slices of a row at the top for a slice {width:.2f} um wide, target at most {CHANNEL_MAX_UM}")
    unplaced = [i["name"] for i in instances if not i["placed"]]
    check(not unplaced, f"placement: {len(unplaced)} instances unplaced, e.g. {unplaced[:3]}")
    placed = [i for i in instances if i["placed"]]
    area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in placed)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    has_tree = any(i["master"].startswith("BUFx") and "clk" in i["name"].lower() for i in placed) or \
        any(i["master"].startswith(("FILLER", "DECAP")) for i in placed)
    low = UTILIZATION - UTILIZATION_TOLERANCE - (0.0 if has_tree else TREE_AND_REPAIR_GROWTH)
    check(low <= utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
          f"utilization: {100 * utilization:.1f}% of the core, target {100 * UTILIZATION:.0f}% "
          f"(from {100 * low:.0f}% {'routed' if has_tree else 'before the tree'} to {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f}%)")

    # memories
    macros = [i for i in placed if i["master"] in MEMORIES]
    tags = [m for m in macros if m["master"] == "fakeram_256x128"]
    fifo = [m for m in macros if m["master"] == "fakeregfile_128x64"]
    logs = [m for m in macros if m["master"] == "fakeram_256x64" and "log" in m["name"]]
    ways = [m for m in macros if m["master"] == "fakeram_256x64" and m not in logs]
    check((len(tags), len(ways), len(logs), len(fifo)) == (1, 4, 2, 1),
          f"memories: {len(tags)} tag, {len(ways)} data, {len(logs)} log, {len(fifo)} FIFO; expected 1, 4, 2, 1")

    def near(a, b):
        return abs(a - b) <= GRID_UM

    west = [m for m in tags + ways if near(m["box"][0], core[0])]
    east = [m for m in ways if near(m["box"][2], core[2])]
    check(len(west) == 2 and tags and tags[0] in west, "memories: the west column must hold the tags and one data memory, flush with the core")
    check(len(east) == 3, f"memories: {len(east)} data memories flush with the east edge, expected 3")
    for m in west:
        check(m["orient"] == "MY", f"memories: {m['name']} is {m['orient']}, west column is MY (pins to the centre)")
    for m in east:
        check(m["orient"] == "R0", f"memories: {m['name']} is {m['orient']}, east column is R0 (pins to the centre)")
    for column in (west, east):
        if column:
            start = min(m["box"][1] for m in column) - core[1]
            check(-GRID_UM <= start < M4_PITCH_UM, "memories: a column does not start at the spine edge")
    for m in logs:
        check(-GRID_UM <= core[3] - m["box"][3] < M4_PITCH_UM, f"memories: log {m['name']} is not flush with the outer edge")
        if near(m["box"][0], core[0]):
            check(m["orient"] == "MY", f"memories: log {m['name']} is {m['orient']}, the west log is MY (pins to the centre)")
        elif near(m["box"][2], core[2]):
            check(m["orient"] == "R0", f"memories: log {m['name']} is {m['orient']}, the east log is R0 (pins to the centre)")
        else:
            check(False, f"memories: log {m['name']} is not in an outer corner")
    if fifo and east:
        box = fifo[0]["box"]
        east_x = min(m["box"][0] for m in east)
        check(fifo[0]["orient"] == "R0", f"memories: FIFO is {fifo[0]['orient']}, expected R0")
        check(east_x - box[2] >= float(settings["fifo_channel"]) - GRID_UM,
              f"memories: FIFO stands {east_x - box[2]:.2f} um from the east column, channel {settings['fifo_channel']}")
        check(box[3] > max(m["box"][3] for m in east) - 42.0, "memories: FIFO is not beside the top of the east column")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            overlap = min(a["box"][2], b["box"][2]) - max(a["box"][0], b["box"][0]) > GRID_UM and \
                min(a["box"][3], b["box"][3]) - max(a["box"][1], b["box"][1]) > GRID_UM
            check(not overlap, f"memories: {a['name']} overlaps {b['name']}")

    # keep-outs
    halo = float(settings["macro_halo"])
    intruders = []
    for cell in placed:
        if cell["master"] in MEMORIES:
            continue
        x1, y1, x2, y2 = cell["box"]
        for m in macros:
            mx1, my1, mx2, my2 = m["box"]
            if x1 < mx2 + halo - GRID_UM and x2 > mx1 - halo + GRID_UM and y1 < my2 + halo - GRID_UM and y2 > my1 - halo + GRID_UM:
                intruders.append(f"{cell['name']} in the keep-out of {m['name']}")
    check(not intruders, f"keep-outs: {len(intruders)} cells within {halo} um of a memory, e.g. {intruders[:2]}")

    # pins
    for pin in pins:
        if pin["at"] is None:
            failures.append(f"pins: {pin['name']} is not placed")
            continue
        outer = any(fnmatch.fnmatch(pin["name"], group) for group in settings["outer_groups"])
        x, y = pin["at"]
        on_top = y >= die[3] - 0.5
        on_bottom = y <= die[1] + 0.5
        if outer:
            check(on_top, f"pins: {pin['name']} is not on the outer edge")
            check(pin["layer"] in settings["outer_pin_layers"], f"pins: {pin['name']} on {pin['layer']}, outer pins on {settings['outer_pin_layers']}")
        else:
            check(on_bottom, f"pins: {pin['name']} is not on the spine edge")
            check(pin["layer"] in settings["spine_pin_layers"], f"pins: {pin['name']} on {pin['layer']}, spine pins on {settings['spine_pin_layers']}")
        check(pin["layer"] and layer_number(pin["layer"]) <= layer_number(TOP_SIGNAL_LAYER), f"pins: {pin['name']} above {TOP_SIGNAL_LAYER}")
        if pin["name"] == "clk":
            check(abs(x - (die[0] + die[2]) / 2) <= CLOCK_OFFSET_UM, f"pins: clk at x = {x:.2f}, not in the middle of the spine edge")

    print(f"outline {width:.2f} x {depth:.2f} um (depth/width {depth / width:.3f}), utilization {100 * utilization:.1f}%, "
          f"{len(macros)} memories, {len(pins)} pins")
    print(f"channel between the slices of a row at the top {channel:.2f} um (at most {CHANNEL_MAX_UM})")
    if failures:
        for failure in failures[:40]:
            print(f"FAIL {failure}")
        if len(failures) > 40:
            print(f"FAIL ... and {len(failures) - 40} more")
        return 1
    print("floorplan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
