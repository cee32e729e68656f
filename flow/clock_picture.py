import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, shapes_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
width, height = 1600, 420

# drawing layers by name, from the kit's layer map
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
numbers = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))

# the routed layout in the colours of the route picture, faded toward white
metals = [
    ("Metal2", 0x4060d0),
    ("Metal3", 0x40a040),
    ("Metal4", 0xd09020),
    ("Metal5", 0xc04040),
    ("TopMetal1", 0x808080),
]
fade = 0.8


def pale(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (0xff - value) * fade) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# clock shapes
segments = {"clk": [], "ctrl_clk": []}
cells = {"buffer": [], "gate": []}
with open(shapes_path) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind, port, name, *corners = fields
            box = db.DBox(*(float(value) for value in corners)) if len(corners) == 4 else None
        except ValueError:
            box = None
        if box is None or port not in segments or kind not in ("segment", *cells):
            sys.exit(f"{shapes_path}:{number}: not a clock shape: {line.rstrip()}")
        if kind == "segment":
            segments[port].append(box)
        else:
            cells[kind].append(box)
if not segments["clk"] or not cells["buffer"]:
    sys.exit(f"{shapes_path} holds no clk wires or buffers")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# sizes on the picture
# a wire is a fraction of a pixel wide and a cell a few pixels, so both are widened
# about their centre to a minimum on the picture
extent = top.dbbox()
pixel = max(extent.width() / width, extent.height() / height)
wire_width = 2.5 * pixel
buffer_size = 6 * pixel
gate_size = 10 * pixel


def enlarged(box, minimum, along=False):
    grow_x = max(0.0, minimum - box.width()) / 2
    grow_y = max(0.0, minimum - box.height()) / 2
    if along:
        # a wire keeps its length and gains only width
        if box.width() >= box.height():
            grow_x = 0.0
        else:
            grow_y = 0.0
    return box.enlarged(grow_x, grow_y)


overlay = [
    ("ctrl_clk wires", 0x008c8c, [enlarged(box, wire_width, True) for box in segments["ctrl_clk"]]),
    ("clk wires", 0xd0006a, [enlarged(box, wire_width, True) for box in segments["clk"]]),
    ("buffers", 0x000000, [enlarged(box, buffer_size) for box in cells["buffer"]]),
    ("root gates", 0x0040ff, [enlarged(box, gate_size) for box in cells["gate"]]),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(index, colour):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


# later layers are drawn over earlier ones
for name, colour in metals:
    if name not in numbers:
        sys.exit(f"no layer {name} in {map_file}")
    index = layout.find_layer(*numbers[name])
    if index is None:
        sys.exit(f"{gds_path} has nothing on {name}")
    show(index, pale(colour))
for name, colour, boxes in overlay:
    index = layout.layer(db.LayerInfo(name))
    for box in boxes:
        top.shapes(index).insert(box)
    show(index, colour)

view.zoom_fit()
view.save_image(png_path, width, height)
print(f"{png_path}: {gds_path} in pale colours, with {len(segments['clk'])} clk and "
      f"{len(segments['ctrl_clk'])} ctrl_clk wire segments, {len(cells['buffer'])} buffers "
      f"and {len(cells['gate'])} root gates")
