source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
open_stage 10_chains

set block [ord::get_db_block]
set core [$block getCoreArea]

# clock wires as extracted
# route-05's extraction gave clock nets 0.165 fF/um, about twice the metal5 figure of the
# estimate, so the distribution is sized and balanced with the measured figure
set clock_wire_capacitance 1.65e-04
lassign [dict get $layer_rc Metal4] clock_wire_resistance
set_wire_rc -clock -resistance $clock_wire_resistance \
  -capacitance [expr {$clock_wire_capacitance * [dict get $corner_capacitance slow]}]

# distribution cells
set root_cell sg13g2_buf_16
set spine_cell sg13g2_buf_16
set middle_cell sg13g2_buf_16
set tap_cell sg13g2_buf_4
set sram_tap_cell sg13g2_buf_8
# loads within this distance of the clock pin in x hang on the middle branch
set centre_span 300

proc point {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_buffer {name master location input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# sram clock pins
# the two macros of a column share a tap on the spine, so their lead over the registers
# can be trimmed a column at a time
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  lappend srams $inst
}

# loads of clk
# the root gates hang on the spine itself. the free-running registers of each side get a
# tap, since they sit a whole gated subtree above the other registers and are delayed there.
set clk_net [$block findNet clk]
set port [[$block findBTerm clk] getBBox]
set pin_x [expr {([$port xMin] + [$port xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc side {x} {
  if {abs($x - $::pin_x) <= [dbu $::centre_span]} { return middle }
  return [expr {$x < $::pin_x ? "west" : "east"}]
}

set gates {}
set taps {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] ok x y
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend gates [side $x] $iterm
  } else {
    dict lappend taps [side $x]_registers $iterm
  }
}
foreach inst $srams {
  set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  lassign [point $pins] x y
  dict lappend taps [side $x]_sram_[expr {int([microns $x])}] {*}$pins
}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal]} { $iterm disconnect }
}

# root and spine
# one root buffer beside the pin drives a drop to the centre of the core, where the west
# and east spine drivers and the middle driver stand side by side
set root_net [clock_buffer clock_root $root_cell [list $pin_x [expr {[$core yMax] - [dbu 20]}]] $clk_net]
set drivers {}
set offset 0
foreach branch {west east middle} {
  set master [expr {$branch eq "middle" ? $middle_cell : $spine_cell}]
  set net [clock_buffer clock_spine_$branch $master [list [expr {$pin_x + [dbu $offset]}] $centre_y] $root_net]
  dict set drivers $branch $net
  if {[dict exists $gates $branch]} {
    foreach iterm [dict get $gates $branch] { $iterm connect $net }
    puts [format "spine %-7s %2d root gates" $branch [llength [dict get $gates $branch]]]
  }
  incr offset 10
}

# taps
# a register tap stands at the centre of its registers, an sram tap on the spine's line
# between the pins of its column
set tap_nets {}
set sram_buffers {}
dict for {tap loads} $taps {
  lassign [split $tap _] branch kind
  lassign [point $loads] x y
  set master $tap_cell
  if {$kind eq "sram"} {
    set y $centre_y
    set master $sram_tap_cell
  }
  set net [clock_buffer clock_tap_$tap $master [list $x $y] [dict get $drivers $branch]]
  foreach iterm $loads { $iterm connect $net }
  dict set tap_nets $tap $net
  if {$kind eq "sram"} { lappend sram_buffers [$block findInst clock_tap_$tap] }
  puts [format "tap %-22s %3d loads at %7.1f %6.1f um" $tap [llength $loads] [microns $x] [microns $y]]
}
detailed_placement

# trees below the taps and the gates
# the builder gets only the register taps and the gate outputs, so the distribution above
# is left as placed. it adds no delay of its own, and the groups are balanced below.
set tree_nets {ctrl_clk}
dict for {tap net} $tap_nets {
  if {[string match *_registers $tap]} { lappend tree_nets [$net getName] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
# the builder splits its list at spaces, so the names are passed joined, not as a tcl list
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter -macro_clustering_size $clock_leaf_size \
  -apply_ndr none -no_insertion_delay

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_wire_rc -clock -resistance $clock_wire_resistance \
  -capacitance [expr {$clock_wire_capacitance * [dict get $corner_capacitance slow]}]
estimate_parasitics -placement

# arrival by level
proc report_levels {channel} {
  set names [list clock_root/X]
  foreach inst [get_cells clock_spine_*] { lappend names [get_full_name $inst]/X }
  foreach inst [get_cells clock_tap_*] { lappend names [get_full_name $inst]/X }
  foreach name $names {
    puts $channel [format "%-40s %.3f ns" $name [pin_arrival $name]]
  }
  find_gate_groups
  dict for {gate pins} $::gate_registers {
    set arrivals {}
    foreach pin $pins { lappend arrivals [pin_arrival $pin] }
    puts $channel [format "group %-55s %4d registers %.3f to %.3f ns, mean %.3f" $gate [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [group_mean $pins]]
  }
}
report_levels stdout
write_db $build/11_distribution.odb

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

# a root gate's chain stops with the gate where it stands behind it, but there it delays the
# registers that launch the gate's enable. so as many stages as the enable's slack allows,
# beyond enable_reserve, go behind the gate, and the rest ahead of it.
set enable_reserve 1.0
proc delay_behind {gate count name} {
  set output [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
  lassign [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getAvgXY] ok x y
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -net [get_nets [$output getName]] -buffer_cell $::clock_balance_cell \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_${stage}_ -net_name ${name}_net_${stage}_
  }
}

set chains 0
set behind_total 0
foreach level [lsort -integer -unique [dict values $gate_level]] {
  find_gate_groups
  set added 0
  dict for {gate pins} $gate_registers {
    if {$gate eq "clk" || [dict get $gate_level $gate] != $level} continue
    set need [gate_need $gate]
    if {$need > 1e8} continue
    set count [expr {int(floor($need / $balance_step + 0.5))}]
    if {$count <= 0} continue
    set behind 0
    if {$level == 1} {
      set slack [get_property [get_pins $gate/GATE] slack_max]
      set behind [expr {max(0, min($count, int(floor(($slack - $enable_reserve) / $balance_step))))}]
      delay_behind $gate $behind clock_balance_gated_$chains
      incr behind_total $behind
    }
    delay_chain [$block findInst $gate] CLK [expr {$count - $behind}] $clock_balance_cell clock_balance_$chains
    incr chains
    incr added $count
  }
  estimate_parasitics -placement
  puts "gate level $level: $added balancing buffers"
}
puts "$behind_total root gate stages behind their gates"

# free-running registers
# each register tap is delayed at its input, so the wire and cells of the delay stay
# beside the tap and its registers keep their spread
proc tree_registers {net} {
  set pins {}
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend pins {*}[tree_registers [clock_output_net $inst]]
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set added 0
foreach tap [get_cells clock_tap_*_registers] {
  set inst [$block findInst [get_full_name $tap]]
  set need [expr {$balance_target - [group_mean [tree_registers [clock_output_net $inst]]]}]
  set count [expr {int(floor($need / $balance_step + 0.5))}]
  if {$count <= 0} continue
  delay_chain $inst A $count $clock_balance_cell [$inst getName]_delay
  incr added $count
}
estimate_parasitics -placement
puts "register taps: $added balancing buffers"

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
# buffers of the stage measured on ctrl_clk bring each column's pins to clock_sram_lead
# before the mean of the balanced registers. a buffer ahead of the tap's buffer_8 is slower
# than the measured stage, so the chain is laid in two rounds and the second uses each
# chain's own step.
proc macro_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend pins {*}[macro_pins [clock_output_net $inst]]
    }
  }
  return $pins
}
proc column_arrival {buffer} {
  return [group_mean [macro_pins [[$buffer findITerm X] getNet]]]
}
set target [expr {[register_mean] - $clock_sram_lead}]
set first_counts {}
set first_misses {}
foreach buffer $sram_buffers {
  set miss [expr {$target - [column_arrival $buffer]}]
  set count [expr {max(0, int(floor($miss / $step)) - 1)}]
  delay_chain $buffer A $count sg13g2_buf_4 [$buffer getName]_delay
  lappend first_counts $count
  lappend first_misses $miss
}
estimate_parasitics -placement
foreach buffer $sram_buffers first_count $first_counts first_miss $first_misses {
  set miss [expr {$target - [column_arrival $buffer]}]
  set chain_step [expr {$first_count > 0 ? ($first_miss - $miss) / $first_count : $step}]
  set count [expr {max(0, round($miss / $chain_step))}]
  delay_chain $buffer A $count sg13g2_buf_4 [$buffer getName]_trim
  puts [format "%s: %.3f ns early, %d delay buffers of %.3f ns" [$buffer getName] $first_miss [expr {$first_count + $count}] $chain_step]
}
estimate_parasitics -placement
foreach buffer $sram_buffers {
  puts [format "%s: pins at %.3f ns, target %.3f ns" [$buffer getName] [column_arrival $buffer] $target]
}
detailed_placement
estimate_parasitics -placement
foreach buffer $sram_buffers {
  puts [format "%s: pins at %.3f ns after placement" [$buffer getName] [column_arrival $buffer]]
}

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
report_levels $report
close $report
puts [exec cat $build/clock_tree.rpt]
report_clock_skew
report_clock_latency

global_connect
check_placement -verbose
check_supply_pins

save_stage 11_cts
