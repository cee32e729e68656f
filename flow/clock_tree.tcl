source [file join [file dirname [info script]] common.tcl]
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
# buffered every 100 um.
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
detailed_placement

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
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

# sram clocks
# each pair of clock pins gets a buffer of its own on the nearest ungated clk net that is
# early enough, and buffers ahead of it then bring the pins to clock_sram_lead before the
# registers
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
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc pin_centre {inst} {
  lassign [[$inst findITerm A_CLK] getAvgXY] ok ax ay
  lassign [[$inst findITerm B_CLK] getAvgXY] ok bx by
  return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

set target [expr {[mean_clock_arrival clk] - $clock_sram_lead}]
set latest [expr {$target - $clock_sram_buffer_delay}]
set taps {}
foreach net [ungated_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set arrival [pin_arrival [$driver getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] ok x y
    if {$arrival < $latest} { lappend taps [list $net $x $y] }
  }
}
puts "[llength $taps] ungated clk nets early enough to tap, sram target [format %.3f $target] ns"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_heads {}
set index 0
foreach inst $srams {
  lassign [pin_centre $inst] cx cy
  set tap ""
  set nearest 1e12
  foreach candidate $taps {
    lassign $candidate net x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set tap $net
      set nearest $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] connect $net }
  dict set chain_heads $inst $buffer
  incr index
}
detailed_placement
estimate_parasitics -placement

# delay chains, of the stage measured on ctrl_clk. insert_buffer appends a number to the
# names that it is given, so each new buffer is found as the driver of the head's input.
proc input_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 701 "no driver on the clock input of [$inst getName]"
}
set index 0
foreach inst $srams {
  set miss [expr {$target - [pin_arrival [$inst getName]/A_CLK]}]
  set count [expr {max(0, round($miss / $step))}]
  lassign [pin_centre $inst] cx cy
  set head [dict get $chain_heads $inst]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell sg13g2_buf_4 \
      -location [list [microns $cx] [microns $cy]] \
      -buffer_name sram_clock_delay_${index}_${stage}_ -net_name sram_clock_delayed_${index}_${stage}_
    set head [input_driver $head]
  }
  puts "[$inst getName]: [format %.3f $miss] ns early, $count delay buffers"
  incr index
}
detailed_placement
estimate_parasitics -placement

# report
set register_mean [mean_clock_arrival clk]
set report [open $build/clock_tree.rpt w]
puts $report [format "clk mean register latency %.3f ns" $register_mean]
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
