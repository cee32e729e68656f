source [file join [file dirname [info script]] common.tcl]
open_stage 15_routed

# fill cells only, because the decap cells break Metal1 spacing beside routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

save_stage 16_fill
