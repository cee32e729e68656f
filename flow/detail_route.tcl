source [file join [file dirname [info script]] common.tcl]
open_stage 14_antennas

set markers [route_with_antennas $build/route_drc.rpt $build/route_antennas.rpt]
puts "router markers $markers"
if {$markers} { utl::warn FLW 801 "detailed routing left $markers markers" }

save_stage 15_routed
