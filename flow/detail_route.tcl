source [file join [file dirname [info script]] common.tcl]
open_stage 14_antennas

set route_arguments [list -output_drc $build/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# the router's wires can still break an antenna rule that the global routes did not, so
# those nets get diodes and are routed again
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $build/route_antennas.rpt

set channel [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers $markers"
if {$markers} { utl::warn FLW 801 "detailed routing left $markers markers" }

save_stage 15_routed
