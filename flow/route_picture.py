import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# drawing layers by name, from the kit's layer map
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
numbers = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))

# lower layers first, so the upper ones stay readable
colours = [
    ("Metal2", 0x4060d0),
    ("Metal3", 0x40a040),
    ("Metal4", 0xd09020),
    ("Metal5", 0xc04040),
    ("TopMetal1", 0x808080),
]

layout = db.Layout()
layout.read(gds_path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, colour in colours:
    if name not in numbers:
        sys.exit(f"no layer {name} in {map_file}")
    props = lay.LayerPropertiesNode()
    index = layout.find_layer(*numbers[name])
    if index is None:
        sys.exit(f"{gds_path} has nothing on {name}")
    props.source_layer_index = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_path, 1600, 420)
print(f"{png_path}: {gds_path} drawn on {', '.join(name for name, colour in colours)}")
