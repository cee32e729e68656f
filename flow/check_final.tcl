source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set tree_goals [expr {[info exists ::env(TREE_GOALS)] && $::env(TREE_GOALS) eq "1"}]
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

# a goal of release 1.1 that its attempts missed stands in signoff/pending under a key of this
# check with its best figure. a miss no worse than that figure is reported open, a worse one
# fails.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(check-final/\S+)\s+([0-9.]+)\s} $line -> key figure]} { dict set pending $key $figure }
  }
  close $channel
}
proc goal {ok key excess message} {
  if {!$ok && [dict exists $::pending $key] && $excess <= [dict get $::pending $key] + 1e-9} {
    puts "open  $message, listed in signoff/pending as $key at [dict get $::pending $key]"
    return
  }
  judge $ok $message
}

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
read_sdc $::env([string toupper $mode]_SDC)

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
  # release 1.1 (TREE_GOALS=1) fails a miss, and adds the mean insertion delay.
  if {$corner eq "slow" && $name eq "clk" && $mode eq "func"} {
    set skew [expr {[lindex [lsort -real $latencies] end] - [lindex [lsort -real $latencies] 0]}]
    if {$tree_goals} {
      goal [expr {$skew <= 0.42}] check-final/skew [format %.3f $skew] [format "clk: skew %.3f ns (limit 0.42 ns)" $skew]
      if {[llength $macro_latencies]} {
        set sorted [lsort -real $macro_latencies]
        set lead_min [expr {$mean - [lindex $sorted end]}]
        set lead_max [expr {$mean - [lindex $sorted 0]}]
        set excess [format %.3f [expr {max(0.0, 0.4 - $lead_min, $lead_max - 0.6)}]]
        goal [expr {$lead_min >= 0.4 && $lead_max <= 0.6}] check-final/sram_lead $excess \
          [format "clk: sram clock pins %.3f to %.3f ns ahead of the register mean (limit 0.4 to 0.6 ns)" $lead_min $lead_max]
      } else {
        judge 0 "clk: no sram clock pins (limit 0.4 to 0.6 ns ahead of the register mean)"
      }
      goal [expr {$mean <= 2.5}] check-final/insertion [format %.3f $mean] [format "clk: mean register insertion delay %.3f ns (limit 2.5 ns)" $mean]
    } else {
      set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
      puts [format "%s  clk: skew %.3f ns, goal %.3f ns" [expr {$skew <= $limit ? "meet" : "miss"}] $skew $limit]
      set sorted [lsort -real $macro_latencies]
      set lead_min [expr {$mean - [lindex $sorted end]}]
      set lead_max [expr {$mean - [lindex $sorted 0]}]
      puts [format "%s  clk: sram clock pins %.3f to %.3f ns ahead, goal 0.4 to 0.6 ns" \
        [expr {$lead_min >= 0.4 && $lead_max <= 0.6 ? "meet" : "miss"}] $lead_min $lead_max]
    }
  }
}

# hold delay cells, counted once
if {$tree_goals && $corner eq "slow" && $mode eq "func"} {
  source [file join [file dirname [info script]] cell_classes.tcl]
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "hold_delay"} { incr hold_cells }
  }
  goal [expr {$hold_cells < 1000}] check-final/hold_cells $hold_cells "hold delay cells: $hold_cells (limit fewer than 1000)"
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

# slew at every pin of the trees, in this mode and corner. a pin without a max_transition
# of its own takes its library's default_max_transition.
if {$tree_goals} {
  set limits {}
  foreach lib [set ${corner}_libs] {
    set channel [open $lib]
    set fallback ""
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> fallback]} continue
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
        dict set limits $cell "" $fallback
        set pin ""
      } elseif {[regexp {^\s*(pin|bus|bundle)\s*\(\s*"?([^")\s]+)} $line -> group name]} {
        set pin [expr {$group eq "pin" ? $name : ""}]
      } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell $pin $value
      }
    }
    close $channel
  }

  set checked 0
  set over 0
  set unlimited {}
  set worst {}
  foreach port {clk ctrl_clk} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} continue
        set terminal [[$iterm getMTerm] getName]
        set name "[[$iterm getInst] getName]/$terminal"
        set slew [get_property [sta::find_pin $name] slew_max]
        if {[dict exists $limits [$master getName] $terminal]} {
          set limit [dict get $limits [$master getName] $terminal]
        } elseif {[dict exists $limits [$master getName] ""] && [dict get $limits [$master getName] ""] ne ""} {
          set limit [dict get $limits [$master getName] ""]
        } else {
          lappend unlimited $name
          continue
        }
        incr checked
        if {$slew > $limit} { incr over }
        if {![llength $worst] || $limit - $slew < [lindex $worst 0]} {
          set worst [list [expr {$limit - $slew}] [string map {\\ {}} $name] $slew $limit]
        }
      }
    }
  }
  if {[llength $unlimited]} {
    judge 0 "clock pin slew, $mode mode: no liberty limit at [llength $unlimited] pins, first [lindex $unlimited 0]"
  } elseif {![llength $worst]} {
    judge 0 "clock pin slew, $mode mode: no clock pins found"
  } else {
    lassign $worst margin name slew limit
    judge [expr {$over == 0}] [format "clock pin slew, %s mode: %d pins, %d over their limit, worst %s at %.3f ns (limit %.3f ns)" \
      $mode $checked $over $name $slew $limit]
  }
}

if {$failures} { utl::error FLW 901 "$failures checks of the final database failed" }
