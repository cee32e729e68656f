include = ["signoff/limpet_wdm.common.toml"]

# the filled layout's build folder, the eco's build, whose database it keeps, the released
# build of the flow, and the folder of the standard-cell liberty
[vars]
build = "build/limpet_wdm_fill1"
eco = "build/limpet_wdm_eco1"
base = "build/limpet_wdm"
cell_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

# fill goes into the gds alone, so the database is the eco's in every cell, wire and via
[frozen]
start = "$eco/final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "logic", "clock_tree", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
