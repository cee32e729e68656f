source [file join [file dirname [info script]] common.tcl]
open_stage 14_antennas

set route_arguments [list -output_drc $build/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# the router's wires can still break an antenna rule that the global routes did not, so
# those nets get diodes and are routed again. a long metal3 run to several bank ends kept
# breaking it after two rounds with one diode a pin, so later rounds may add more.
set rounds 0
while {[check_antennas] && $rounds < $antenna_route_rounds} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_arguments
  incr rounds
}
puts "antenna rounds after routing $rounds"
check_antennas -report_file $build/route_antennas.rpt

set channel [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers $markers"
if {$markers} { utl::warn FLW 801 "detailed routing left $markers markers" }

save_stage 15_routed
