source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

set failures 0
proc judge {ok message} {
  puts "[expr {$ok ? {pass} : {fail}}]  $message"
  if {!$ok} { incr ::failures }
}
proc microns {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# utilization
# cells and macros over the core, as the floorplan and sign-off read it, and the cells
# over the core beside the macros. fill cells are left out of both.
set cells 0.0
set macros 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fillers
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, %d fill cells left out" \
  [microns [$core dx]] [microns [$core dy]] $cells $macros $fillers]
puts [format "utilization %.2f%% (cells and macros over the core), %.2f%% (cells over the core beside the macros)" \
  [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $cells / ($core_area - $macros)}]]

# clock tree
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_buffers }
}
judge [expr {$clock_buffers > 0}] "clock tree built: $clock_buffers clock buffers"

read_spef $spef
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# insertion delay and skew of each clock at the registers, and at the sram clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set macro_latencies {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *A_CLK [get_full_name $pin]] || [string match *B_CLK [get_full_name $pin]]} {
      lappend macro_latencies $arrival
    } else {
      lappend latencies $arrival
    }
  }
  if {![llength $latencies]} {
    judge 0 "$name: no register clock pins"
    continue
  }
  set sorted [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%-9s %s: %5d register clock pins, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $name $corner [llength $latencies] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {[llength $macro_latencies]} {
    set sorted [lsort -real $macro_latencies]
    puts [format "%-9s %s: %5d sram clock pins, insertion min %.3f max %.3f ns, %.3f to %.3f ns ahead of the register mean" \
      $name $corner [llength $macro_latencies] [lindex $sorted 0] [lindex $sorted end] \
      [expr {$mean - [lindex $sorted end]}] [expr {$mean - [lindex $sorted 0]}]]
  }
  judge [expr {[lindex $sorted 0] > 0}] "$name: insertion delay measured through a propagated tree"

  # goals of the tree at the slow corner, reported against their figures: skew of clk
  # within 5% of its period, and the sram clock pins 0.4 to 0.6 ns ahead of the register
  # mean. neither is a limit of the specification, so a miss is printed and not failed.
  if {$corner eq "slow" && $name eq "clk"} {
    set skew [expr {[lindex [lsort -real $latencies] end] - [lindex [lsort -real $latencies] 0]}]
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    puts [format "%s  clk: skew %.3f ns, goal %.3f ns" [expr {$skew <= $limit ? "meet" : "miss"}] $skew $limit]
    set sorted [lsort -real $macro_latencies]
    set lead_min [expr {$mean - [lindex $sorted end]}]
    set lead_max [expr {$mean - [lindex $sorted 0]}]
    puts [format "%s  clk: sram clock pins %.3f to %.3f ns ahead, goal 0.4 to 0.6 ns" \
      [expr {$lead_min >= 0.4 && $lead_max <= 0.6 ? "meet" : "miss"}] $lead_min $lead_max]
  }
}

# fanout of the trees, every net from a clock port through buffers, inverters and gates.
# antenna diodes add capacitance but no fanout, as the liberty limit counts it.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[tree_nets [$output getNet]] }
    }
  }
  return $nets
}
set widest 0
set tree_net_count 0
foreach port {clk ctrl_clk} {
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      incr loads
    }
    set widest [expr {max($widest, $loads)}]
    incr tree_net_count
  }
}
judge [expr {$tree_net_count > 0 && $widest <= 8}] "clock trees: $tree_net_count nets, fanout at most $widest (limit 8)"

if {$failures} { utl::error FLW 901 "$failures checks of the final database failed" }
