import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]

# cell sizes from the kit's abstracts
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# units by instance name prefix, drawn in this order
units = [
    ("g_bank", 0x3060c0),
    ("u_fht", 0xd04040),
    ("u_energy", 0xe09020),
    ("u_distrib", 0x40a040),
    ("u_search", 0x9040c0),
    ("u_user_table", 0x20a0a0),
    ("u_ingress", 0xc0c000),
    ("u_regs", 0x806040),
    ("u_axi_slave", 0x806040),
    ("", 0x909090),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("limpet_wdm")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

text = open(def_path).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
top.shapes(die_layer).insert(db.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.S)
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / units_per_micron
    y0 = float(y) / units_per_micron
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    if master.startswith("RM_"):
        top.shapes(macro_layer).insert(box)
        continue
    plain = name.replace("\\", "")
    for index, (prefix, colour) in enumerate(units):
        if plain.startswith(prefix):
            top.shapes(layers[index]).insert(box)
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

def style(layer_index, colour, dither):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.clear_layers()
style(die_layer, 0x000000, 1)
style(macro_layer, 0xb0c4e8, 0)
for layer_index, (prefix, colour) in zip(layers, units):
    style(layer_index, colour, 0)

view.zoom_fit()
view.save_image(png_path, 1600, 420)
