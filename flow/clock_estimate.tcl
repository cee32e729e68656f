source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] cell_classes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# a tree-stage database judged with clock wires at the capacitance that extraction gives
# them: insertion delay at the slow and fast corners, and clock power at the typical corner
# with every clock net toggling at its clock's rate. the part ahead of the gates is what idle
# costs, the whole tree what full load costs at most.
set corner $::env(ESTIMATE_CORNER)
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(ESTIMATE_ODB)
set block [ord::get_db_block]

set clock_wire_capacitance 1.65e-04
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
dict for {layer rc} $layer_rc {
  lassign $rc resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
lassign [dict get $layer_rc Metal3] resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
lassign [dict get $layer_rc Metal4] resistance
set_wire_rc -clock -resistance $resistance -capacitance [expr {$clock_wire_capacitance * $scale}]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# the network of each clock, from its port through buffers, inverters and gates
proc walk {net gated} {
  if {$net eq "NULL"} return
  lappend ::nets($gated) $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend ::cells($gated) $inst
      walk [clock_output_net $inst] $gated
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend ::cells($gated) $inst
      walk [clock_output_net $inst] gated
    } else {
      lappend ::sinks($gated) $inst
    }
  }
}
foreach kind {free gated} {
  set nets($kind) {}
  set cells($kind) {}
  set sinks($kind) {}
}
foreach port {clk ctrl_clk} {
  set before [llength [concat $sinks(free) $sinks(gated)]]
  walk [[$block findBTerm $port] getNet] free
  set port_sinks($port) [lrange [concat $sinks(free) $sinks(gated)] $before end]
}

# insertion delay
foreach port {clk ctrl_clk} {
  set registers {}
  set macros {}
  foreach inst [lsort -unique $port_sinks($port)] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [pin_arrival [$inst getName]/A_CLK]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend registers [pin_arrival [$inst getName]/CLK]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "%s %s: %d register clock pins, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $port $corner \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  if {[llength $macros]} {
    puts [format "%s %s: sram clock pins %.3f to %.3f ns ahead of the register mean" $port $corner \
      [expr {$mean - [tcl::mathfunc::max {*}$macros]}] [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
  }
}

if {$corner eq "typ"} {

proc power_of {insts} {
  set total 0.0
  foreach inst [lsort -unique $insts] {
    set total [expr {$total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
  }
  return [expr {1e3 * $total}]
}
proc wire_of {nets} {
  set length 0
  foreach net $nets {
    set box [$net getTermBBox]
    set length [expr {$length + [$box dx] + [$box dy]}]
  }
  return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

# a part is a cell's name without its indices, or its class for the builder's cells
proc part {inst} {
  set name [$inst getName]
  if {[regexp {^(clock_root|clock_spine|clock_tap_[a-z]+_(registers|sram))} $name -> head]} {
    if {[regexp {_(delay|trim)_} $name -> chain]} { return "$head $chain" }
    return $head
  }
  if {[regexp {^ctrl_clk_delay} $name]} { return ctrl_clk_delay }
  return [cell_class $inst]
}
puts "clock network at the typical corner, clock wires at [expr {$clock_wire_capacitance * 1e3}] fF/um"
puts [format "%-36s %7s %10s" part cells "power (mW)"]
foreach kind {free gated} {
  set parts {}
  foreach inst [lsort -unique $cells($kind)] { dict lappend parts [part $inst] $inst }
  set total 0.0
  foreach name [lsort [dict keys $parts]] {
    set power [power_of [dict get $parts $name]]
    set total [expr {$total + $power}]
    puts [format "%-36s %7d %10.4f" "$kind: $name" [llength [dict get $parts $name]] $power]
  }
  puts [format "%-36s %7d %10.4f" "$kind: clock cells" [llength [lsort -unique $cells($kind)]] $total]
  puts [format "%-36s %7s %10.0f" "$kind: wire (um, half-perimeter)" "" [wire_of $nets($kind)]]
}
}
