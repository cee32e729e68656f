source [file join [file dirname [info script]] common.tcl]
open_stage 9_placed

# both modes must read cleanly, and the report covers the one that MODE_SDC names
set mode [lindex [split [file tail $::env(MODE_SDC)] .] 1]
if {$::env(MODE_SDC) ne $::env(FUNC_SDC)} {
  read_constraints $::env(MODE_SDC)
}
check_constraints
estimate_parasitics -placement

set report $build/timing_$mode.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# worst setup path of each unit, named by the endpoint's instance path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} { return port }
  regsub {^g_bank\[[0-9]+\]\.} $name {g_bank[*].} name
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set unit [unit_of [get_property $path_end endpoint]]
  if {[dict exists $worst $unit]} continue
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] eq "output"} { incr depth }
  }
  dict set worst $unit [list [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set channel [open $report a]
puts $channel "\nworst setup path by unit (slack ns, cells on the path, start, end)"
dict for {unit path} $worst {
  lassign $path slack depth start end
  puts $channel [format "%-20s %8.3f %3d  %s -> %s" $unit $slack $depth $start $end]
}
close $channel
puts "wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
