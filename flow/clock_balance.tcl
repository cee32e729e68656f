proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# gated groups of clk
# every register clock pin is filed under the nearest clock gate above it, or under clk
# where no gate is. macros and antenna diodes are no registers.
proc gate_groups {net gate level} {
  if {$net eq "NULL"} return
  lappend ::clk_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      gate_groups [clock_output_net $inst] $gate $level
    } elseif {$master eq "sg13g2_slgcp_1"} {
      dict set ::gate_level [$inst getName] [expr {$level + 1}]
      dict set ::gate_parent [$inst getName] $gate
      gate_groups [clock_output_net $inst] [$inst getName] [expr {$level + 1}]
    } elseif {![[$inst getMaster] isBlock] && $master ne "sg13g2_antennanp"} {
      dict lappend ::gate_registers $gate [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

proc find_gate_groups {} {
  set ::gate_registers {}
  set ::gate_level {}
  set ::gate_parent {}
  set ::clk_nets {}
  gate_groups [[[ord::get_db_block] findBTerm clk] getNet] clk 0
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

proc register_mean {} {
  find_gate_groups
  set pins {}
  dict for {gate group} $::gate_registers { lappend pins {*}$group }
  return [group_mean $pins]
}

# a chain ahead of an outer gate also delays the gates inside it, so an outer gate gets
# only what its least early group needs, and the inner gates the rest
proc gate_need {gate} {
  set need 1e9
  if {[dict exists $::gate_registers $gate]} {
    set need [expr {$::balance_target - [group_mean [dict get $::gate_registers $gate]]}]
  }
  dict for {inner outer} $::gate_parent {
    if {$outer eq $gate} { set need [expr {min($need, [gate_need $inner])}] }
  }
  return $need
}

proc input_driver {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 701 "no driver on [$inst getName]/$pin"
}

# a chain of buffers beside a clock input. insert_buffer appends a number to the names
# that it is given, so each new buffer is found as the driver of the input.
proc delay_chain {inst pin count cell name} {
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $cell \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_${stage}_ -net_name ${name}_net_${stage}_
    set inst [input_driver $inst $pin]
    set pin A
  }
}
