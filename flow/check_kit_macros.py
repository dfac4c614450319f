# ----------------------------------------------------------------------------
# check_kit_macros.py   Kit SRAMs in a GDS against the kit's own layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--plant", metavar="OUTPUT",
                    help="write a copy with one extra Metal1 box in the first SRAM, and check nothing")
args = parser.parse_args()

kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")

layout = db.Layout()
layout.read(args.gds)

# The merge renames a second copy of a master NAME$1, so the name before the
# dollar gives the kit file.
srams = [cell for cell in layout.each_cell() if re.fullmatch(r"RM_IHPSG13_1P_\d+x\d+_\w+", cell.name.split("$")[0])]
if not srams:
    sys.exit(f"FAIL: no kit SRAM in {args.gds}")

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

if args.plant:
    cell = srams[0]
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(args.plant)
    print(f"Planted a Metal1 box in {cell.name}, wrote {args.plant}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

# Every layer, flattened, against the kit's file of the same master.
failures = 0
for cell in srams:
    master = cell.name.split("$")[0]
    path = os.path.join(kit_dir, master + ".gds")
    if not os.path.isfile(path):
        print(f"FAIL {cell.name}: no kit layout {path}")
        failures += 1
        continue

    kit = db.Layout()
    kit.read(path)
    kit_cell = kit.cell(master)

    layers = {layout.get_info(index) for index in layout.layer_indexes()}
    layers |= {kit.get_info(index) for index in kit.layer_indexes()}
    differing = []
    for info in sorted(layers, key=lambda info: (info.layer, info.datatype)):
        mine = layout.find_layer(info)
        theirs = kit.find_layer(info)
        here = db.Region(cell.begin_shapes_rec(mine)) if mine is not None else db.Region()
        there = db.Region(kit_cell.begin_shapes_rec(theirs)) if theirs is not None else db.Region()
        difference = here ^ there
        if not difference.is_empty():
            differing.append(f"{info.layer}/{info.datatype} ({difference.count()} shapes)")

    places = sum(1 for _ in cell.each_parent_inst())
    if differing:
        print(f"FAIL {cell.name}: differs from {master}.gds on {', '.join(differing)}")
        failures += 1
    else:
        print(f"PASS {cell.name}: equal to {master}.gds on {len(layers)} layers, placed {places} times")

if failures:
    sys.exit(f"FAIL: {failures} of {len(srams)} SRAM masters differ from the kit")
print(f"PASS: {len(srams)} SRAM masters equal to the kit's layout")
