set clock_tree_built 1
set corners {slow fast}
source flow/common.tcl
source flow/cell_classes.tcl
set eco $::env(ECO_DIR)

read_db $::env(ECO_START)
setup_timing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco/start_$corner.spef
}
report_timing_summary spare_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# setup margin for the fill
# the timing bound with every fill shape grounded took up to 0.038 ns off the user table's
# admission paths, so the paths under the margin are sized up. a larger cell stays only where
# it fits in its own place, which keeps every start cell where it stood. the nets of the
# resized cells are routed again, which gives part of the gain back, and more rounds at a
# wider margin ended worse after routing (run spare-02), so one round is kept.
set fill_setup_margin 0.06
repair_timing -setup -setup_margin $fill_setup_margin -max_passes 10 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_size_down

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 3780} {
    dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set core [$block getCoreArea]
set kept 0
set undone 0
foreach inst $resized {
  set box [$inst getBBox]
  set fits [expr {[$box xMax] <= [$core xMax]}]
  foreach span [dict get $spans [$box yMin]] {
    lassign $span low high other
    if {$other ne [$inst getName] && $low < [$box xMax] && $high > [$box xMin]} { set fits 0 }
  }
  if {$fits} {
    incr kept
  } else {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
    incr undone
  }
}
puts "spare: setup sizing kept $kept cells in place, undid $undone that did not fit"
report_timing_summary spare_sized

# cluster centres
# logic cells weigh by kind, the control units and the clock gates' enable drivers three
# times, so the clusters gather where late fixes are most likely. weighted k-means on 20 um
# bins with manhattan distance, seeded farthest-first from the weighted centre.
set spare_clusters 48
set spare_distance_limit 250.0
set control_units {u_axi_slave u_regs u_ingress u_distrib u_user_table}
set enable_drivers {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "clock_gate"} continue
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set enable_drivers [[$iterm getInst] getName] 1 }
  }
}
set bin 20.0
set bins {}
set logic_points {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] ni {logic flop clock_gate}} continue
  set box [$inst getBBox]
  set x [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  lappend logic_points $x $y
  set unit [lindex [split [$inst getName] .] 0]
  set weight [expr {($unit in $control_units || [dict exists $enable_drivers [$inst getName]]
                     || [cell_class $inst] eq "clock_gate") ? 3 : 1}]
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  if {![dict exists $bins $key]} { dict set bins $key {0.0 0.0 0} }
  lassign [dict get $bins $key] sum_x sum_y total
  dict set bins $key [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$total + $weight}]]
}
set points {}
foreach {sum_x sum_y total} [concat {*}[dict values $bins]] {
  lappend points [expr {$sum_x / $total}] [expr {$sum_y / $total}] $total
}

set sum_x 0.0
set sum_y 0.0
set sum_w 0
foreach {x y w} $points {
  set sum_x [expr {$sum_x + $w * $x}]
  set sum_y [expr {$sum_y + $w * $y}]
  incr sum_w $w
}
set centres [list [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]]
set nearest {}
foreach {x y w} $points {
  lappend nearest [expr {abs($x - $sum_x / $sum_w) + abs($y - $sum_y / $sum_w)}]
}
while {[llength $centres] < $spare_clusters} {
  set far 0
  for {set i 1} {$i < [llength $nearest]} {incr i} {
    if {[lindex $nearest $i] > [lindex $nearest $far]} { set far $i }
  }
  set cx [lindex $points [expr {3 * $far}]]
  set cy [lindex $points [expr {3 * $far + 1}]]
  lappend centres [list $cx $cy]
  set i 0
  foreach {x y w} $points {
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < [lindex $nearest $i]} { lset nearest $i $d }
    incr i
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  set sums [lrepeat $spare_clusters {0.0 0.0 0}]
  foreach {x y w} $points {
    set best 0
    set best_d 1e9
    set k 0
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best_d} {
        set best_d $d
        set best $k
      }
      incr k
    }
    lassign [lindex $sums $best] sx sy sw
    lset sums $best [list [expr {$sx + $w * $x}] [expr {$sy + $w * $y}] [expr {$sw + $w}]]
  }
  set moved {}
  foreach centre $centres sum $sums {
    lassign $sum sx sy sw
    lappend moved [expr {$sw ? [list [expr {$sx / $sw}] [expr {$sy / $sw}]] : $centre}]
  }
  set centres $moved
}

# distance from every logic cell to its nearest centre
proc nearest_centre {x y} {
  set best 1e9
  set index 0
  set k 0
  foreach centre $::centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best} {
      set best $d
      set index $k
    }
    incr k
  }
  return [list $index $best]
}

# coverage
# k-means draws each centre to the weighted middle of its cells and does not bound the farthest
# cell, so the centre nearest a cell over the limit is pulled toward it until the cell is 10 um
# inside. a centre moves 30 um at most, so only cells within 40 um of the limit can be pushed
# over it, and those are the ones followed.
set followed {}
foreach {x y} $logic_points {
  if {[lindex [nearest_centre $x $y] 1] > $spare_distance_limit - 40.0} { lappend followed $x $y }
}
set pulled [lrepeat $spare_clusters 0.0]
for {set pull 0} {$pull < 200} {incr pull} {
  set far_d 0.0
  foreach {x y} $followed {
    lassign [nearest_centre $x $y] k d
    if {$d > $far_d} { lassign [list $x $y $k $d] far_x far_y far_k far_d }
  }
  set excess [expr {$far_d - ($spare_distance_limit - 10.0)}]
  if {$excess <= 0} break
  set step [expr {min($excess, 30.0 - [lindex $pulled $far_k])}]
  if {$step <= 0} break
  lassign [lindex $centres $far_k] cx cy
  set dx [expr {$far_x - $cx}]
  set dy [expr {$far_y - $cy}]
  lset centres $far_k [list [expr {$cx + $step * $dx / $far_d}] [expr {$cy + $step * $dy / $far_d}]]
  lset pulled $far_k [expr {[lindex $pulled $far_k] + $step}]
}
puts [format "spare: %d pulls toward the farthest cells, centres moved up to %.1f um" $pull [tcl::mathfunc::max {*}$pulled]]

set distances {}
foreach {x y} $logic_points {
  lappend distances [lindex [nearest_centre $x $y] 1]
}
set distances [lsort -real $distances]
set largest [lindex $distances end]
set p95 [lindex $distances [expr {int(0.95 * [llength $distances])}]]
puts [format "spare: %d cluster centres, logic cell to centre largest %.0f um, 95th percentile %.0f um" \
  [llength $centres] $largest $p95]
if {$largest > $spare_distance_limit} {
  utl::error FLW 1301 "a logic cell lies $largest um from the nearest cluster centre, over $spare_distance_limit um"
}

# clusters
# each cluster holds the mix of the control logic, inputs on tie-low cells of its own and the
# flop's reset on a tie-high. a tie-low cell takes 8 inputs, as the design's shared ties do.
# outputs stay open, and the flop's clock is tied low, so it is off the clock tree and out of
# the scan chains.
set spare_mix {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
}
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set spare_cells 0
set tie_cells 0
set cluster 0
foreach centre [lsort -real -index 0 $centres] {
  lassign $centre cx cy
  set high [odb::dbNet_create $block spare_high_$cluster]
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_tie_high_$cluster]
  [$tie_high findITerm L_HI] connect $high
  set cells [list $tie_high]
  set lows 0
  set loads $tie_share_fanout
  foreach {master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [string map {sg13g2_ {}} $master]
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high
          continue
        }
        if {$loads == $tie_share_fanout} {
          set low [odb::dbNet_create $block spare_low_${cluster}_$lows]
          set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_tie_low_${cluster}_$lows]
          [$tie_low findITerm L_LO] connect $low
          lappend cells $tie_low
          incr lows
          set loads 0
        }
        $iterm connect $low
        incr loads
      }
      lappend cells $inst
      incr spare_cells
    }
  }
  foreach inst $cells {
    $inst setLocation [dbu $cx] [dbu $cy]
    $inst setPlacementStatus PLACED
  }
  incr tie_cells [expr {$lows + 1}]
  incr cluster
}
puts "spare: $cluster clusters, $spare_cells spare cells, $tie_cells tie cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# wires of every net on a resized or new cell are routed again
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
puts "spare: [dict size $nets] nets routed again"
global_route -end_incremental
set markers [route_with_antennas $eco/eco_drc.rpt $eco/eco_antennas.rpt]
puts "router markers after the spare cells $markers"
if {$markers} { utl::error FLW 1302 "detailed routing left $markers markers" }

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
