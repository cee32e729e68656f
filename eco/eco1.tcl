set clock_tree_built 1
set corners {slow fast}
source flow/common.tcl
set eco $::env(ECO_DIR)

read_db $::env(ECO_START)
setup_timing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# scan_en is left free, so the scan paths of shift get hold repair in the same pass. each
# mode is timed on its own once the eco is routed.
unset_case_analysis [get_ports scan_en]

# parasitics as sign-off extracts them, capacitance scaled for the corner
foreach corner {slow fast} {
  read_spef -corner $corner $eco/start_$corner.spef
}

# endpoint slacks before the repair
proc write_endpoints {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.5] {
        puts $channel [join [list $corner $side [get_full_name [$path pin]] [format %.4f [sta::time_sta_ui [$path slack]]]] \t]
      }
    }
  }
  close $channel
}
write_endpoints $eco/endpoints_before.tsv
report_timing_summary eco_before
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 -fields {capacitance slew fanout} > $eco/paths_before.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 -fields {capacitance slew fanout} >> $eco/paths_before.rpt

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair
# the margins cover the largest gap between this session's slack and sign-off's on route-05,
# 3.4 ps at the fast corner, with room for the new wires, whose length is only estimated here
set eco_setup_margin 0.03
set eco_hold_margin 0.03
remove_fillers
global_route -start_incremental

# max capacitance
# the flow repairs with estimated wire, so a long routed net can load its driver over the
# liberty limit, as an sram read data pin did in run reset-01. a buffer beside the driver takes
# every load of such a net.
report_check_types -max_capacitance -violators > $eco/capacitance_before.rpt
set channel [open $eco/capacitance_before.rpt]
set capacitance_lines [split [read $channel] \n]
close $channel
set capped 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach line $capacitance_lines {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
  set driver [get_pins $name]
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name cap_eco_$capped -net_name cap_eco_net_$capped
  puts "capacitance $name: [llength $loads] loads moved behind a buffer"
  incr capped
}
puts "eco: $capped buffers for capacitance"

# setup at the slow corner, by sizing and pin swaps where they suffice
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10

# hold at the fast and slow corners
# an endpoint under the margin gets a delay cell ahead of its data pin, which delays that
# endpoint alone. repair_timing -hold reported such an endpoint mended on route-05 with no
# cell added, so it is not used here.
set hold_cell sg13g2_dlygate4sd1_1
set held 0
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} { utl::error FLW 902 "hold at port [get_full_name $pin] is under the margin" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts [format "hold %s at %s: %.3f ns" [get_full_name $pin] $corner [sta::time_sta_ui [$path slack]]]
    insert_buffer -buffer_cell $hold_cell -net [$net getName] -load_pins [get_pins [get_full_name $pin]] \
      -buffer_name hold_eco_$held -net_name hold_eco_net_$held
    incr held
  }
}
puts "eco: $held delay cells for hold"
report_timing_summary eco_repaired
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 -fields {capacitance slew fanout} > $eco/paths_repaired.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 -fields {capacitance slew fanout} >> $eco/paths_repaired.rpt

# new and resized cells are legalized around the others, which stay locked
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

# wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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

# the cells stay locked through the antenna rounds, whose diodes would otherwise move them
set markers [route_with_antennas $eco/eco_drc.rpt $eco/eco_antennas.rpt]
puts "router markers after the eco $markers"
if {$markers} { utl::error FLW 901 "detailed routing left $markers markers" }

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/final.v
