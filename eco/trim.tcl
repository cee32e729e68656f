set clock_tree_built 1
set corners {slow fast}
source flow/common.tcl
source flow/clock_balance.tcl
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
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# clock groups on the extracted database
# the tree stage balanced the groups with one wire capacitance for every clock net, and the
# extraction gives the long spine wires less and the crowded leaves more. each group is now
# moved to the register mean by whole stages of sg13g2_buf_1 ahead of its gate, added or taken
# out of the chains that the tree stage laid.
proc group_report {channel title} {
  find_gate_groups
  set arrivals {}
  dict for {gate pins} $::gate_registers {
    foreach pin $pins { lappend arrivals [pin_arrival $pin] }
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $channel [format "%s: %d register clock pins of clk, %.3f to %.3f ns, mean %.3f, skew %.3f ns" $title \
    [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}
set report [open $eco/trim.rpt w]
remove_fillers
global_route -start_incremental
set target [group_report $report "before the trim (slow corner, extracted)"]

# one stage, as the chains of the tree stage measure it here
set stages {}
foreach inst [$block getInsts] {
  if {![string match clock_*balance_* [$inst getName]] || [[$inst getMaster] getName] ne $clock_balance_cell} continue
  lappend stages [expr {[pin_arrival [$inst getName]/X] - [pin_arrival [$inst getName]/A]}]
}
set step [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
puts $report [format "one %s stage: %.3f ns, mean of %d stages" $clock_balance_cell $step [llength $stages]]

set stages {}
foreach inst [$block getInsts] {
  if {![regexp {^(clock_tap_.*_sram_.*_(delay|trim)_|ctrl_clk_delay_)} [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
  lappend stages [expr {[pin_arrival [$inst getName]/X] - [pin_arrival [$inst getName]/A]}]
}
set sram_step [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
puts $report [format "one sg13g2_buf_4 stage: %.3f ns, mean of %d stages" $sram_step [llength $stages]]

# a stage of a chain is taken out by joining its input net to its loads
set touched {}
proc drop_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  dict set ::touched [$input getName] 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the chain ahead of a gate or tap, nearest stage first
proc chain_ahead {inst pin cell} {
  set chain {}
  while {1} {
    set driver [input_driver $inst $pin]
    if {![regexp {^(clock_.*balance_|clock_tap_.*_(delay|trim)_|ctrl_clk_delay_)} [$driver getName]]} break
    if {[[$driver getMaster] getName] ne $cell} break
    lappend chain $driver
    set inst $driver
    set pin A
  }
  return $chain
}

proc shift {inst pin count name {cell ""}} {
  if {$cell eq ""} { set cell $::clock_balance_cell }
  if {$count > 0} {
    delay_chain $inst $pin $count $cell $name
    dict set ::touched [[[$inst findITerm $pin] getNet] getName] 1
    return $count
  }
  set chain [chain_ahead $inst $pin $cell]
  set taken [expr {min(-$count, [llength $chain])}]
  foreach stage [lrange $chain 0 [expr {$taken - 1}]] { drop_stage $stage }
  return [expr {-$taken}]
}

# outer gates first, each by the mean of every register below it, then the inner gates by
# what is left of their own group
proc registers_below {gate} {
  set pins {}
  if {[dict exists $::gate_registers $gate]} { set pins [dict get $::gate_registers $gate] }
  dict for {inner outer} $::gate_parent {
    if {$outer eq $gate} { lappend pins {*}[registers_below $inner] }
  }
  return $pins
}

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

# every mean is read before the first edit, since the timer has no parasitics for new wires

# ctrl_clk is delayed at its root only, so its free registers stand about 1 ns ahead of those
# behind the axi slave's root gate, which breaks the port skew of its interface. each of its
# leaves is moved to the mean of the gated registers, and the root chain then takes the tree to
# clk's mean.
set ::gate_registers {}
set ::gate_level {}
set ::gate_parent {}
set ::clk_nets {}
gate_groups [[$block findBTerm ctrl_clk] getNet] ctrl_clk 0
set gated_pins {}
dict for {gate pins} $::gate_registers {
  if {$gate ne "ctrl_clk"} { lappend gated_pins {*}$pins }
}
set ctrl_target [group_mean $gated_pins]
set ctrl_leaves {}
foreach net $::clk_nets {
  set driver ""
  set pins {}
  set mixed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      set mixed 1
    } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$driver eq "" || ![llength $pins] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lappend ctrl_leaves [list [$driver getName] [group_mean $pins] $pins $mixed]
}

find_gate_groups
set means {}
set sizes {}
dict for {gate level} $gate_level {
  set pins [registers_below $gate]
  if {![llength $pins]} continue
  dict set means $gate [group_mean $pins]
  dict set sizes $gate [llength $pins]
}
set tap_means {}
foreach tap [get_cells clock_tap_*_registers] {
  set inst [$block findInst [get_full_name $tap]]
  set pins [tree_registers [clock_output_net $inst]]
  dict set tap_means [$inst getName] [list [group_mean $pins] [llength $pins]]
}
set column_means {}
foreach tap [get_cells clock_tap_*_sram_*] {
  set inst [$block findInst [get_full_name $tap]]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set pins [macro_pins [clock_output_net $inst]]
  dict set column_means [$inst getName] [list [group_mean $pins] [llength $pins]]
}
set pins {}
foreach pin [all_registers -clock ctrl_clk -clock_pins] { lappend pins [get_full_name $pin] }
set ctrl_mean [group_mean $pins]
set ctrl_size [llength $pins]

# leaves: nets that drive registers only, each with its group's gate
set group_of {}
dict for {gate pins} $gate_registers {
  foreach pin $pins { dict set group_of $pin $gate }
}
set leaves {}
foreach net $clk_nets {
  set driver ""
  set pins {}
  set mixed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      set mixed 1
    } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$mixed || $driver eq "" || ![llength $pins] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set gate [dict get $group_of [lindex $pins 0]]
  if {$gate eq "clk"} continue
  lappend leaves [list [$driver getName] $gate [group_mean $pins] [llength $pins]]
}

set moved {}
set added 0
set removed 0
foreach level [lsort -integer -unique [dict values $gate_level]] {
  dict for {gate gate_level_of} $gate_level {
    if {$gate_level_of != $level || ![dict exists $means $gate]} continue
    set shifted 0.0
    set outer $gate
    while {[dict exists $gate_parent $outer]} {
      set outer [dict get $gate_parent $outer]
      if {[dict exists $moved $outer]} { set shifted [expr {$shifted + [dict get $moved $outer]}] }
    }
    set miss [expr {$target - [dict get $means $gate] - $shifted}]
    set count [expr {int(round($miss / $step))}]
    if {$count == 0} continue
    set done [shift [$block findInst $gate] CLK $count clock_trim_[regsub -all {[^A-Za-z0-9]+} $gate _]]
    dict set moved $gate [expr {$done * $step}]
    if {$done > 0} { incr added $done } else { incr removed [expr {-$done}] }
    puts $report [format "%-55s %4d registers %+.3f ns, %+d stages" $gate [dict get $sizes $gate] $miss $done]
  }
}

# then each leaf by what is left of its own registers
set leaf_trims 0
foreach leaf $leaves {
  lassign $leaf driver gate mean size
  set shifted 0.0
  set outer $gate
  while {1} {
    if {[dict exists $moved $outer]} { set shifted [expr {$shifted + [dict get $moved $outer]}] }
    if {![dict exists $gate_parent $outer]} break
    set outer [dict get $gate_parent $outer]
  }
  set count [expr {int(round(($target - $mean - $shifted) / $step))}]
  if {$count == 0} continue
  set done [shift [$block findInst $driver] A $count clock_trim_leaf_$leaf_trims]
  incr leaf_trims
  if {$done > 0} { incr added $done } else { incr removed [expr {-$done}] }
}
puts $report "$leaf_trims leaves trimmed"

# free-running registers, at their taps
dict for {name figures} $tap_means {
  lassign $figures mean size
  set count [expr {int(round(($target - $mean) / $step))}]
  if {$count == 0} continue
  set done [shift [$block findInst $name] A $count ${name}_trim]
  if {$done > 0} { incr added $done } else { incr removed [expr {-$done}] }
  puts $report [format "%-55s %4d registers %+.3f ns, %+d stages" $name $size [expr {$target - $mean}] $done]
}
puts $report "$added stages added, $removed taken out"

# sram columns and ctrl_clk
# a column keeps its lead before the register mean, and ctrl_clk's registers meet clk's at
# the mean. both move by stages of their own chains of sg13g2_buf_4.
dict for {name figures} $column_means {
  lassign $figures mean size
  set miss [expr {$target - $clock_sram_lead - $mean}]
  set done [shift [$block findInst $name] A [expr {int(round($miss / $sram_step))}] ${name}_trim sg13g2_buf_4]
  puts $report [format "%-55s %4d sram clock pins %+.3f ns, %+d stages" $name $size $miss $done]
}

set ctrl_trims 0
foreach leaf $ctrl_leaves {
  lassign $leaf driver mean pins mixed
  set count [expr {int(round(($ctrl_target - $mean) / $step))}]
  if {$count == 0 || ($mixed && $count < 0)} continue
  set name clock_trim_ctrl_$ctrl_trims
  if {$mixed} {
    # the registers leave the gate's net for a buffer of their own, the chain's first stage
    set load_pins {}
    foreach pin $pins { lappend load_pins [get_pins $pin] }
    lassign [[[$block findInst $driver] findITerm X] getAvgXY] ok x y
    insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_8 -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_head_ -net_name ${name}_head_net_
    dict set touched [[[[$block findInst $driver] findITerm X] getNet] getName] 1
    set first [lindex $pins 0]
    set driver [[input_driver [$block findInst [lindex [split $first /] 0]] CLK] getName]
    incr count -1
  }
  set done [shift [$block findInst $driver] A $count $name]
  incr ctrl_trims
  puts $report [format "%-55s %4d registers %+.3f ns, %+d stages" $driver [llength $pins] [expr {$ctrl_target - $mean}] \
    [expr {$done + $mixed}]]
}
puts $report "$ctrl_trims ctrl_clk leaves trimmed to the gated registers' mean of [format %.3f $ctrl_target] ns"

set miss [expr {$target - $ctrl_target}]
set count [expr {int(round($miss / $sram_step))}]
if {$count > 0} {
  set core [$block getCoreArea]
  set port [[$block findBTerm ctrl_clk] getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -net ctrl_clk -buffer_cell sg13g2_buf_4 -location [list [microns [expr {[$core xMin] + [dbu 10]}]] [microns [$port yMin]]] \
      -buffer_name ctrl_clk_trim_${stage}_ -net_name ctrl_clk_trimmed_${stage}_
  }
  dict set touched ctrl_clk 1
} elseif {$count < 0} {
  set names {}
  foreach cell [get_cells ctrl_clk_delay_*] { lappend names [get_full_name $cell] }
  foreach name [lrange [lsort $names] 0 [expr {-$count - 1}]] { drop_stage [$block findInst $name] }
}
puts $report [format "%-55s %4d registers %+.3f ns, %+d stages" ctrl_clk $ctrl_size $miss $count]
close $report
puts [exec cat $eco/trim.rpt]

# new cells are legalized among locked ones, and the nets on every changed cell are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "trim: $changed new or moved cells, [dict size $touched] nets routed again"
if {[dict size $touched] > 2000} { utl::error FLW 903 "the trim would route [dict size $touched] nets again" }
global_route -end_incremental

set markers [route_with_antennas $eco/eco_drc.rpt $eco/eco_antennas.rpt]
puts "router markers after the trim $markers"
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
