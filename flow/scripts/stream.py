"""Stream a routed DEF to GDS with KLayout, with the kit's cells and any hardened block's GDS."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--block-gds", nargs="*", default=[])
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# The platform's technology file gives the layer map. LEF paths are made
# absolute, since the file would count them from the DEF's folder.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
lefs += [os.path.abspath(path) for path in args.lef]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# LEF abstracts give way to layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

kit = db.Layout()
for vt in ("L", "SL", "R"):
    kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# A hardened block brings its own copies of the kit's cells, which fill the
# empty ones here. Its other cells (vias) take the block's name as a prefix,
# because this DEF's vias may have the same names with other shapes.
for path in args.block_gds:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell().name
    for cell in block.each_cell():
        if cell.name != block_top and not kit.has_cell(cell.name) and not allow_empty.match(cell.name):
            cell.name = f"{block_top}_{cell.name}"
    renamed = args.out + f".{block_top}.gds"
    block.write(renamed)
    layout.read(renamed)
    os.remove(renamed)
for cell in list(layout.each_cell()):
    if cell.is_empty() and kit.has_cell(cell.name):
        cell.copy_shapes(kit.cell(cell.name))

errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty():
        if allow_empty.match(child.name):
            print(f"empty by intent: {child.name}")
        else:
            print(f"ERROR no layout for {child.name}")
            errors += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

layout.write(args.out)
print(f"wrote {args.out}: {layout.cells()} cells")
sys.exit(1 if errors else 0)
