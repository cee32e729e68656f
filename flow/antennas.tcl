set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
open_stage 13_global_route

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
check_antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas
global_connect
check_placement -verbose
check_supply_pins

estimate_parasitics -global_routing
report_timing_summary antennas

save_stage 14_antennas
