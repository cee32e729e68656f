import os
import sys

import klayout.db as db

gds_file = sys.argv[1]
wide_um = 5.0
spacing_um = 5.0
run_um = 50.0

# drawing layer of TopMetal2, from the kit's layer map
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
layer = None
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            layer = (int(fields[2]), int(fields[3]))
if layer is None:
    sys.exit(f"fail: no TopMetal2 drawing layer in {map_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
index = layout.find_layer(*layer)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
dbu = layout.dbu

# the rule binds where a line wider than 5 um runs beside another for over 50 um, so
# every pair closer than 5 um over such a run is kept if one side is wide
wide = metal.sized(-int(wide_um / 2 / dbu)).sized(int(wide_um / 2 / dbu)) & metal
pairs = metal.space_check(int(spacing_um / dbu), False, db.Metrics.Projection, None, int(run_um / dbu))
misses = pairs.polygons(1).interacting(wide)

print(f"TopMetal2 layer {layer[0]}/{layer[1]}: {metal.count()} shapes, {wide.count()} parts wider than {wide_um} um")
print(f"pairs under {spacing_um} um over more than {run_um} um runs beside a wide line: {misses.count()}")
for polygon in list(misses.each())[:20]:
    box = polygon.bbox()
    print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if misses.count():
    print("fail: TopMetal2 spacing (TM2.bR)")
    sys.exit(1)
print("pass: TopMetal2 spacing (TM2.bR)")
