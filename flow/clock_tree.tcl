source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
open_stage 10_chains

set block [ord::get_db_block]
set core [$block getCoreArea]

# the sram clock pins come off clk here and are hung back on the built tree, because
# the tree builder would give them a macro tree of its own with an unrelated latency
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] disconnect }
  lappend srams $inst
}

# trees
# the clock gates are the tree builder's macro sinks, so they are clustered like the
# registers to keep the kit's fanout limit of 8. the trunk from the north centre pin is
# buffered every 250 um, which took 0.3 ns off the insertion delay of 100 um segments.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter -macro_clustering_size $clock_leaf_size \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none

# the builder merges the upper levels of a small tree, which can leave a root with more
# than 8 buffers. such a net gets one more level, a buffer for each 8 of its loads by
# position, so every load of it sees the same added delay.
proc branch_buffer {net members buffer_name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $net_name]
  $branch setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $clock_leaf_size} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
  }}} $loads]
  set groups [expr {([llength $loads] + $clock_leaf_size - 1) / $clock_leaf_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    lassign [[lindex $members 0] getAvgXY] ok x y
    branch_buffer $net $members clock_split_buffer_$split clock_split_net_$split $x $y
    incr split
  }
  puts "[$net getName]: [llength $loads] loads split over $groups buffers"
}
puts "$split buffers added to split wide clock nets"

# leaf nets that span the die
# the builder can hang registers hundreds of microns apart on one leaf (a gated group
# spread over the banks), whose wire alone breaks the clock-pin slew limit. such a net is
# cut in halves across its longer side until each part fits clock_leaf_span, and each
# part gets a buffer at its centre.
proc leaf_parts {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= [dbu $::clock_leaf_span] || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] [expr {$axis + 1}]] < [lindex [$b getAvgXY] [expr {$axis + 1}]] ? -1 : 1}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]]] [leaf_parts [lrange $sorted $half end]]]
}
set leaf_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0} continue
  set parts [leaf_parts $loads]
  if {[llength $parts] < 2} continue
  foreach members $parts {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    branch_buffer $net $members clock_leaf_buffer_$leaf_split clock_leaf_net_$leaf_split \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    incr leaf_split
  }
  puts "[$net getName]: [llength $loads] loads over [llength $parts] leaf buffers"
}
puts "$leaf_split buffers added to cut wide leaf nets"

# long clock wires
# the builder's delay buffers and the trees behind a unit's root gate can leave a net that
# crosses most of the die. the estimate misses the delay of such a net by up to 0.15 ns
# once it is routed, so every clock wire over 400 um gets buffers along it.
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# sram clock taps
# each pair of sram clock pins gets a buffer of its own, beside the driver of the nearest
# ungated clk net that is early enough, so the long wire to the macro loads that buffer
# and not the trunk. delay buffers are added ahead of it once the registers are balanced.
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend nets {*}[ungated_nets [[$inst findITerm X] getNet]]
  }
  return $nets
}
proc pin_centre {inst} {
  lassign [[$inst findITerm A_CLK] getAvgXY] ok ax ay
  lassign [[$inst findITerm B_CLK] getAvgXY] ok bx by
  return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

set latest [expr {[mean_clock_arrival clk] - $clock_sram_lead - $clock_sram_buffer_delay}]
set taps {}
foreach net [ungated_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set arrival [pin_arrival [$driver getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] ok x y
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$arrival < $latest && $loads < $clock_leaf_size} { lappend taps [list $net $x $y] }
  }
}
puts "[llength $taps] ungated clk nets early enough to tap, with room for one more load"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers {}
set index 0
foreach inst $srams {
  lassign [pin_centre $inst] cx cy
  set tap ""
  set nearest 1e12
  foreach candidate $taps {
    lassign $candidate net x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set tap $candidate
      set nearest $distance
    }
  }
  lassign $tap net x y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] connect $sram_net }
  lappend sram_buffers $buffer
  incr index
}
detailed_placement
estimate_parasitics -placement

# gated groups balanced
# each gate's subtree is built on its own, so the groups of registers behind the gates
# reach their clock pins up to 0.7 ns apart. an early group gets a chain of buffers ahead
# of its gate, sized from the group's mean arrival, one gate level after the other.
find_gate_groups
set balance_target 0.0
set earliest ""
set earliest_mean 1e9
dict for {gate pins} $gate_registers {
  set mean [group_mean $pins]
  set balance_target [expr {max($balance_target, $mean)}]
  if {$gate ne "clk" && $mean < $earliest_mean} {
    set earliest $gate
    set earliest_mean $mean
  }
}
puts [format "gated groups %.3f to %.3f ns before balancing" $earliest_mean $balance_target]

# the delay of a stage is measured on the earliest group
delay_chain [$block findInst $earliest] CLK 1 $clock_balance_cell clock_balance_step
estimate_parasitics -placement
set balance_step [expr {[group_mean [dict get $gate_registers $earliest]] - $earliest_mean}]
puts [format "one %s stage adds %.3f ns" $clock_balance_cell $balance_step]

set chains 0
foreach level [lsort -integer -unique [dict values $gate_level]] {
  find_gate_groups
  set added 0
  dict for {gate pins} $gate_registers {
    if {$gate eq "clk" || [dict get $gate_level $gate] != $level} continue
    set need [gate_need $gate]
    if {$need > 1e8} continue
    set count [expr {int(floor($need / $balance_step + 0.5))}]
    if {$count <= 0} continue
    delay_chain [$block findInst $gate] CLK $count $clock_balance_cell clock_balance_$chains
    incr chains
    incr added $count
  }
  estimate_parasitics -placement
  puts "gate level $level: $added balancing buffers"
}

# leaves balanced
# the registers of one gate can spread over 600 um, and a leaf cut by span is a level
# deeper, so every leaf is brought near the latest leaves by a chain ahead of its driver.
# where the net also feeds tree cells, its registers are first moved onto a buffer of
# their own, which is the chain's first stage.
set leaves {}
find_gate_groups
foreach net $clk_nets {
  set pins {}
  set registers {}
  set driver ""
  set tree_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      incr tree_loads
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![llength $pins]} continue
  lappend leaves [list [group_mean $pins] $driver $tree_loads $pins $registers]
}
set leaves [lsort -real -index 0 $leaves]
puts [format "%d leaves from %.3f to %.3f ns" [llength $leaves] [lindex $leaves 0 0] [lindex $leaves end 0]]

set leaf_chains 0
set added 0
foreach leaf $leaves {
  lassign $leaf mean driver tree_loads pins registers
  set count [expr {int(floor(($balance_target - $mean) / $balance_step + 0.25))}]
  if {$count <= 0} continue
  set name clock_leaf_balance_$leaf_chains
  if {$tree_loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # one name at a time, since a list of names would escape their brackets twice
    set load_pins {}
    foreach pin $pins { lappend load_pins [get_pins $pin] }
    insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_8 \
      -location [list [microns [expr {$sum_x / [llength $registers]}]] [microns [expr {$sum_y / [llength $registers]}]]] \
      -buffer_name ${name}_head_ -net_name ${name}_head_net_
    set first [lindex $registers 0]
    set driver [input_driver [$first getInst] [[$first getMTerm] getName]]
    incr count -1
  }
  set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
  delay_chain $driver $input $count $clock_balance_cell $name
  incr leaf_chains
  incr added [expr {$count + ($tree_loads ? 1 : 0)}]
}
estimate_parasitics -placement
puts "$leaf_chains leaf nets delayed by $added buffers"

find_gate_groups
set means {}
dict for {gate pins} $gate_registers { lappend means [group_mean $pins] }
puts [format "gated groups %.3f to %.3f ns after balancing" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
detailed_placement
estimate_parasitics -placement

# ctrl_clk balanced to clk
# its tree is much smaller, so buffers at its root make up the difference in latency
proc latency_gap {} {
  return [expr {[mean_clock_arrival clk] - [mean_clock_arrival ctrl_clk]}]
}
set port [[$block findBTerm ctrl_clk] getBBox]
set location [list [microns [expr {[$core xMin] + [dbu 10]}]] [microns [$port yMin]]]
proc delay_ctrl_clk {stage} {
  insert_buffer -net ctrl_clk -buffer_cell sg13g2_buf_4 -location $::location \
    -buffer_name ctrl_clk_delay_${stage}_ -net_name ctrl_clk_delayed_${stage}_
}

# the first buffer also relieves the port's driver, so the second gives the delay of a
# stage, and the rest are inserted together
set gap [latency_gap]
puts [format "clk ahead of ctrl_clk by %.3f ns before balancing" $gap]
delay_ctrl_clk 0
estimate_parasitics -placement
set gap [latency_gap]
delay_ctrl_clk 1
estimate_parasitics -placement
set step [expr {$gap - [latency_gap]}]
set stages [expr {max(2, 1 + round($gap / $step))}]
for {set stage 2} {$stage < $stages} {incr stage} {
  delay_ctrl_clk $stage
}
estimate_parasitics -placement
set gap [latency_gap]
puts [format "ctrl_clk root delayed by %d buffers of %.3f ns, clk ahead by %.3f ns" $stages $step $gap]

# sram delay chains
# buffers of the stage measured on ctrl_clk bring the pins to clock_sram_lead before the
# mean of the balanced registers. a buffer ahead of the tap's buffer_8 is slower than the
# measured stage, so the chain is laid in two rounds and the second uses each chain's own
# step.
set target [expr {[register_mean] - $clock_sram_lead}]
set first_counts {}
set first_misses {}
set index 0
foreach inst $srams buffer $sram_buffers {
  set miss [expr {$target - [pin_arrival [$inst getName]/A_CLK]}]
  set count [expr {max(0, int(floor($miss / $step)) - 1)}]
  delay_chain $buffer A $count sg13g2_buf_4 sram_clock_delay_$index
  lappend first_counts $count
  lappend first_misses $miss
  incr index
}
estimate_parasitics -placement
set index 0
foreach inst $srams buffer $sram_buffers first_count $first_counts first_miss $first_misses {
  set miss [expr {$target - [pin_arrival [$inst getName]/A_CLK]}]
  set chain_step [expr {$first_count > 0 ? ($first_miss - $miss) / $first_count : $step}]
  set count [expr {max(0, round($miss / $chain_step))}]
  delay_chain $buffer A $count sg13g2_buf_4 sram_clock_trim_$index
  puts [format "%s: %.3f ns early, %d delay buffers of %.3f ns" [$inst getName] $first_miss [expr {$first_count + $count}] $chain_step]
  incr index
}
detailed_placement
estimate_parasitics -placement

# report
set register_mean [register_mean]
set report [open $build/clock_tree.rpt w]
find_gate_groups
set arrivals {}
dict for {gate pins} $gate_registers {
  foreach pin $pins { lappend arrivals [pin_arrival $pin] }
}
puts $report [format "clk mean register latency %.3f ns, %d register clock pins from %.3f to %.3f ns, skew %.3f ns" \
  $register_mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $report "$chains gated groups delayed by [llength [get_cells clock_balance_*]] buffers"
puts $report [format "ctrl_clk mean register latency %.3f ns, %d delay buffers" [mean_clock_arrival ctrl_clk] $stages]
foreach inst $srams {
  set arrival [pin_arrival [$inst getName]/A_CLK]
  puts $report [format "%-45s A_CLK %.3f ns, %.3f ns ahead" [$inst getName] $arrival [expr {$register_mean - $arrival}]]
}
close $report
puts [exec cat $build/clock_tree.rpt]
report_clock_skew
report_clock_latency

global_connect
check_placement -verbose
check_supply_pins

save_stage 11_cts
