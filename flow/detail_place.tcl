source [file join [file dirname [info script]] common.tcl]
open_stage 8_repair

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

save_stage 9_placed
