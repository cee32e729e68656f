set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
open_stage 12_cts_repair
unset_case_analysis [get_ports scan_en]

# metal2 and metal3 carry most pin access, so they are reserved the most
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose

# hold at the fast corner moves with the routed wire, so it is repaired again here and
# the nets that repair and legalization touched are routed again
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $repair_setup_margin -max_passes 10
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary global_route
report_checks -path_delay max -group_path_count 3 -digits 3 > $build/global_route_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $build/global_route_paths.rpt

save_stage 13_global_route
