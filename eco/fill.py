import gzip
import sys
import time

import klayout.db as db

source, target, shapes_file, report_file, keepout_file = sys.argv[1:6]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def drawn(number, datatypes=None, within=None):
    # every purpose of one layer, fill and its blockage aside, optionally only the shapes that
    # touch a region
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype in (22, 23):
            continue
        if datatypes is None or info.datatype in datatypes:
            if within is None:
                region += db.Region(db.RecursiveShapeIterator(layout, top, index))
            else:
                region += db.Region(db.RecursiveShapeIterator(layout, top, index, within, True))
    region.merge()
    return region


def near(region, distance):
    return region.sized(um(distance)) if distance > 0 else region.dup()


def tiles(pitch_x, pitch_y, size_x, size_y, offset_x=0.0, columns=None):
    # one box per tile of a grid over the die, optionally only in some columns of a repeat
    region = db.Region()
    die = top.bbox()
    count_x = die.width() // um(pitch_x) + 1
    count_y = die.height() // um(pitch_y) + 1
    for column in range(count_x):
        if columns is not None and column % columns[0] not in columns[1]:
            continue
        x = die.left + um(offset_x) + column * um(pitch_x)
        for row in range(count_y):
            y = die.bottom + row * um(pitch_y)
            region.insert(db.Box(x, y, x + um(size_x), y + um(size_y)))
    return region


def pieces(free, grid, min_width, min_space):
    # each piece lies in one tile, so no piece is wider than a tile, and parts narrower than
    # the minimum width are opened away. the opening can leave two lobes that touch at a
    # corner or face each other across a short notch, so every piece that still breaks the
    # width or space rule is dropped.
    parts = free & grid
    half = um(min_width / 2)
    parts = parts.sized(-half).sized(half) & free & grid
    parts = parts.with_area(um(min_width) * um(min_width), None, False)
    faults = parts.width_check(um(min_width)).polygons(1) + parts.space_check(um(min_space)).polygons(1)
    return parts - parts.interacting(faults)


# outline, cells and macros
# fill stays 2 um inside the outline, so a neighbour's shapes across the abutment meet none of
# it, and device-layer fill stays off every cell, as the kit's cells and the sram are complete
die = db.Region(top.bbox())
inside = die.sized(-um(2.0))
cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("via"):
        continue
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
cells.merge()
print(f"fill: {macros.count()} macros, cell area {cells.area() * dbu * dbu:.0f} um2", flush=True)

trans = drawn(26)
no_metal_fill = drawn(160)

# activ and gatpoly
# both go only where no cell stands, in columns of 5 um tiles: two columns of activ, then one
# of gatpoly, which keeps gatpoly fill 1.1 um from activ fill as from drawn activ (GFil.d).
# activ fill: 1.0 to 5.0 um wide, 0.42 um apart (AFil.a, AFil.a1, AFil.b), 0.42 um from activ
# (AFil.c1), 1.1 um from contacts and gatpoly (AFil.c), 1.0 um from either side of an nwell
# edge (AFil.d), 1.0 um from TRANS (AFil.e), 1.5 um from a pwell block edge (AFil.i).
# gatpoly fill: 0.7 to 5.0 um wide, 0.8 um apart (GFil.a, GFil.b, GFil.c), 1.1 um from activ,
# gatpoly, contacts, pSD, nSD block and salicide block (GFil.d), nwell (GFil.e) and TRANS (GFil.f).
front = inside - cells
reach = front.sized(um(2.0))
activ = drawn(1, within=reach)
gatpoly = drawn(5, within=reach)
contacts = drawn(6, within=reach)
nwell = drawn(31, within=reach)
pwell_block = drawn(46, [21], within=reach)
implants = drawn(14, within=reach) + drawn(7, [21], within=reach) + drawn(28, within=reach)
nwell_edges = nwell.sized(um(1.0)) - nwell.sized(-um(1.0))
pwell_block_edges = pwell_block.sized(um(1.5)) - pwell_block.sized(-um(1.5))
activ_free = front - (activ.sized(um(0.42)) + contacts.sized(um(1.1)) + gatpoly.sized(um(1.1))
                      + nwell_edges + pwell_block_edges + near(trans, 1.0) + drawn(1, [23]))
gatpoly_free = front - (activ.sized(um(1.1)) + gatpoly.sized(um(1.1)) + contacts.sized(um(1.1))
                        + implants.sized(um(1.1)) + nwell.sized(um(1.1)) + near(trans, 1.1) + drawn(5, [23]))
fill = {
    "Activ": pieces(activ_free, tiles(5.0, 5.0, 4.5, 4.5, columns=(3, (0, 1))), 1.0, 0.42),
    "GatPoly": pieces(gatpoly_free, tiles(5.0, 5.0, 3.3, 4.0, offset_x=0.6, columns=(3, (2,))), 0.7, 0.8),
}
print(f"fill: front-end done, {time.time() - started:.0f} s", flush=True)

# metal1 to metal5
# pieces 1.0 to 5.0 um wide and 0.42 um apart (MFil.a1, MFil.a2, MFil.b), at least 0.42 um
# from drawn metal (MFil.c) and 1.0 um from TRANS (MFil.d). drawn metal includes the pins.
# the gap to drawn metal is wider than the rule, because fill beside a signal wire adds to its
# capacitance: each layer's gap is the widest at which its density still clears the minimum
# with room. metal1 fill sits mostly between the rails of the filler cells. metal1 to metal4
# stay off the srams, whose own layers they are. metal5 and topmetal1 run over the srams.
metal_gap = {"Metal1": 0.6, "Metal2": 0.6, "Metal3": 0.6, "Metal4": 1.4, "Metal5": 2.0}
metal_layer = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
metal_order = list(metal_layer) + ["TopMetal1"]

# wires kept clear
# the clock nets and the nets of the paths nearest their setup limit (eco/fill_keepout.tcl)
# get no fill within 2 um on their own layer, and none within 1 um of them on the layers
# just above and below, 2 um under topmetal1, whose thick fill reaches further
kept = {name: db.Region() for name in metal_order}
with gzip.open(keepout_file, "rt") as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in kept:
            sys.exit(f"fill: {keepout_file} line {number} is no wire shape: {line!r}")
        kept[fields[0]].insert(db.Box(*(int(field) for field in fields[1:])))
if not sum(region.count() for region in kept.values()):
    sys.exit(f"fill: {keepout_file} holds no wire shapes")


def kept_clear(name):
    index = metal_order.index(name)
    region = kept[name].sized(um(2.0))
    if index > 0:
        region += kept[metal_order[index - 1]].sized(um(2.0 if name == "TopMetal1" else 1.0))
    if index + 1 < len(metal_order):
        region += kept[metal_order[index + 1]].sized(um(1.0))
    return region


metal_grid = tiles(5.0, 5.0, 4.5, 4.5)
metal_drawn = {}
for name, number in metal_layer.items():
    metal_drawn[name] = drawn(number)
    free = inside - (metal_drawn[name].sized(um(metal_gap[name])) + near(trans, 1.0) + no_metal_fill
                     + drawn(number, [23]) + kept_clear(name))
    if name != "Metal5":
        free -= macros.sized(um(1.0))
    fill[name] = pieces(free, metal_grid, 1.0, 0.42)
    print(f"fill: {name} done, {time.time() - started:.0f} s", flush=True)

# topmetal1
# pieces 5.0 to 10.0 um wide and 3.0 um apart (TM1Fil.a, TM1Fil.a1, TM1Fil.b), 3.0 um from
# the supply straps (TM1Fil.c) and 4.9 um from TRANS (TM1Fil.d). the straps are the block's
# supply pins, so the chip's topmetal2 vias land on them and never on fill. pieces of 7 um at
# a 12 um pitch keep the layer well inside its density range, because topmetal1 fill over
# metal5 wires cost the most setup slack of any layer in the timing bound.
metal_drawn["TopMetal1"] = drawn(126)
free = inside - (metal_drawn["TopMetal1"].sized(um(3.0)) + near(trans, 4.9) + no_metal_fill + drawn(126, [23])
                 + kept_clear("TopMetal1"))
fill["TopMetal1"] = pieces(free, tiles(12.0, 12.0, 7.0, 7.0), 5.0, 3.0)

# write the fill into the top cell and the rectangles for the timing bound
numbers = {"Activ": 1, "GatPoly": 5, "TopMetal1": 126}
numbers.update(metal_layer)
with gzip.open(shapes_file, "wt") as shapes:
    for name, region in fill.items():
        top.shapes(layout.layer(numbers[name], 22)).insert(region)
        for polygon in region.each():
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    sys.exit(f"fill: a {name} piece is not made of rectangles at {box}")
                shapes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
layout.write(target)

# density before and after, over the die and in 800 um windows at a 400 um step, as the
# kit's density rules count it: the drawing purpose (and activ's mask) and fill together
limits = {
    "Activ": (35, 55, 25, 65), "GatPoly": (15, None, None, None),
    "Metal1": (35, 60, 25, 75), "Metal2": (35, 60, 25, 75), "Metal3": (35, 60, 25, 75),
    "Metal4": (35, 60, 25, 75), "Metal5": (35, 60, 25, 75), "TopMetal1": (25, 70, None, None),
}
area = die.area()
box = top.bbox()
starts_x = sorted(set(list(range(box.left, box.right - um(800) + 1, um(400))) + [max(box.left, box.right - um(800))]))
starts_y = sorted(set(list(range(box.bottom, box.top - um(800) + 1, um(400))) + [max(box.bottom, box.top - um(800))]))
windows = [db.Box(x, y, min(x + um(800), box.right), min(y + um(800), box.top)) for x in starts_x for y in starts_y]
with open(report_file, "w") as report:
    report.write("generated by eco/fill.py\n")
    report.write(f"{'layer':10s} {'before %':>9s} {'after %':>9s} {'global':>9s} {'window min %':>13s} {'window max %':>13s} {'window':>9s} {'pieces':>8s}\n")
    for name, region in fill.items():
        before = drawn(numbers[name], [0, 20] if name == "Activ" else [0])
        after = (before + region).merged()
        low, high, window_low, window_high = limits[name]
        ratios = [100.0 * (after & db.Region(window)).area() / window.area() for window in windows]
        span = f"{low}-{high if high else '':}"
        window_span = f"{window_low}-{window_high}" if window_low else "-"
        report.write(f"{name:10s} {100.0 * before.area() / area:9.2f} {100.0 * after.area() / area:9.2f} {span:>9s} "
                     f"{min(ratios):13.2f} {max(ratios):13.2f} {window_span:>9s} {region.count():8d}\n")
print(open(report_file).read())
print(f"fill: {target} in {time.time() - started:.0f} s")
