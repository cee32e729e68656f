source [file join [file dirname [info script]] common.tcl]
open_stage 7_global_place

estimate_parasitics -placement
report_worst_slack -max
repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0 -max_passes 20
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_repair
