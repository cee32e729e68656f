# repair on the routed database
# the cells that exist now are locked while the new and resized ones are legalized, so the
# router only has to mend the nets that they touch
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# wires of every net on a new, resized or moved cell are destroyed and routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation] \
    || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental

set markers [route_with_antennas $build/eco_drc.rpt $build/eco_antennas.rpt]
puts "router markers after the eco $markers"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
