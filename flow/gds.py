# ----------------------------------------------------------------------------
# gds.py   GDS of a level from its final DEF
# ----------------------------------------------------------------------------

import os
import shutil
import sys

import klayout.db as db

level = sys.argv[1]
repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ.get("BUILD_DIR", os.path.join(repo_dir, "build"))
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_dir = os.path.join(kit_dir, "libs.ref", "sg13g2_stdcell")
sram_dir = os.path.join(kit_dir, "libs.ref", "sg13g2_sram")

sram_masters = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_files = [
    os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
    os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", master + ".lef") for master in sram_masters]

gds_files = [os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram_dir, "gds", master + ".gds") for master in sram_masters]

# The top places the partition as a block of its own GDS.
if level == "hilsar_acq":
    lef_files.append(os.path.join(build_dir, "acq_sweep", "views", "acq_sweep.lef"))
    gds_files.append(os.path.join(build_dir, "acq_sweep", "final.gds"))

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The LEF paths are absolute, because the reader would take relative ones
# from the DEF's folder and drop the vias it can't find. Every macro must
# come from a GDS, so that no abstract is streamed in place of a layout.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit_dir, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build_dir, level, "final.def"), options)

top = layout.top_cell()
if top.name != level:
    sys.exit(f"Top cell is {top.name}, expected {level}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A master that no GDS holds would be streamed empty. The SRAMs' own GDS
# holds some empty bit-cell frames, so only the placed masters are checked.
used = list(top.each_child_cell())
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"Cells without layout: {' '.join(sorted(empty))}")

via_count = sum(1 for index in used if layout.cell(index).name.lower().startswith("via"))
print(f"GDS: {len(used)} masters under {top.name}, {via_count} via cells")

# The sign-off configuration reads final.gds. Without timestamps, two
# builds of the same layout give the same bytes, so the hand-off manifests
# of two builds can be compared by their hashes.
output = os.path.join(build_dir, level, "6_final.gds")
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
shutil.copyfile(output, os.path.join(build_dir, level, "final.gds"))
print(f"Wrote {output} and final.gds")
