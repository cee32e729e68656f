import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
refs = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_2P_512x32_c2_bm_bist"
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
# the lyt gives its map and lef files relative to the def, so they are named in full here
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from the lef abstracts are emptied and filled from the kit's gds
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [
    os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds"),
]:
    layout.read(gds)

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

# the kit's libraries bring cells that the design never places, so only the design's
# own tree is written
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"{gds_file}: top {top.name}, {len(list(top.each_child_cell()))} child cells")
