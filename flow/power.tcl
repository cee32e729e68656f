source [file join [file dirname [info script]] kit.tcl]

set build $::env(BUILD_DIR)
set power_dir $build/power
set_thread_count $::env(THREADS)

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# a run that stops early must not leave the last report behind
set report_file [setting POWER_REPORT $power_dir/power.rpt]
file delete -force $report_file

set failures 0
set lines {}
proc judge {ok run figure value limit} {
  lappend ::lines [format "%-9s %-26s %14s %12s  %s" $run $figure $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
  puts [lindex $::lines end]
  if {!$ok} { incr ::failures }
}
proc computed {args} {
  foreach value $args {
    if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} { return 0 }
  }
  return 1
}
proc milliwatts {watts} { return [format "%.4f mW" [expr {1e3 * $watts}]] }

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_db [setting POWER_ODB $build/final.odb]

# the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set spef [setting POWER_SPEF $build/views/limpet_wdm_typ.spef]
if {![file exists $spef]} {
  utl::error FLW 301 "no parasitics at $spef"
}
read_spef $spef

# a flop counts as gated when its clock pin is reached from an sg13g2_slgcp_1 through
# buffers, inverters and delay cells only
proc clock_origin {net} {
  if {[info exists ::clock_origins($net)]} { return $::clock_origins($net) }
  set result port
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set result gate
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set result floating
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [clock_origin [$input getNet]]
        }
      }
    } else {
      set result $master
    }
  }
  set ::clock_origins($net) $result
  return $result
}

set flops 0
set gated 0
set free {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  incr flops
  set clock [$inst findITerm CLK]
  set origin [expr {[$clock getNet] eq "NULL" ? "floating" : [clock_origin [$clock getNet]]}]
  if {$origin eq "gate"} {
    incr gated
    continue
  }
  set group [regsub {\.[^.]*$} [$inst getName] {}]
  if {$group eq [$inst getName]} { set group top }
  dict incr free "$group (from $origin)"
}

# activity of each run, over one symbol
set scope [setting POWER_SCOPE limpet_wdm_tb/dut/u_netlist]
set period [get_property [get_clocks clk] period]
set symbol_ns [expr {24576 * $period}]
set all_pins [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]]
set results {}
foreach run {workload idle partial} {
  set saif [setting POWER_[string toupper $run]_SAIF $power_dir/$run.saif]
  if {![file exists $saif]} {
    judge 0 $run "activity" "missing" "$saif"
    continue
  }

  # one symbol is the window the bench reports
  set span 0
  set channel [open $saif]
  while {[gets $channel text] >= 0} {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $text -> scale unit]} {
      set factor [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
    }
    if {[regexp {^\(DURATION\s+(\d+)\)} $text -> span]} break
  }
  close $channel
  set window_ns [expr {[info exists factor] ? $span * $scale * $factor : 0.0}]
  judge [expr {abs($window_ns - $symbol_ns) <= 0.01 * $symbol_ns}] $run "window" \
    [format "%.0f ns" $window_ns] [format "%.0f ns" $symbol_ns]

  # activities left from the previous run would survive on any pin this trace misses
  foreach pin $all_pins { sta::unset_power_pin_activity $pin }
  if {[catch {read_saif -scope $scope $saif} message]} {
    judge 0 $run "activity" "unreadable" ""
    puts $message
    continue
  }

  report_activity_annotation > $power_dir/annotation_$run.txt
  set annotated 0
  set missing 0
  set channel [open $power_dir/annotation_$run.txt]
  while {[gets $channel text] >= 0} {
    if {[regexp {^\s*unannotated\s+(\d+)} $text -> count]} {
      incr missing $count
    } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $text -> origin count]} {
      incr annotated $count
    }
  }
  close $channel
  set share [expr {$annotated + $missing > 0 ? 100.0 * $missing / ($annotated + $missing) : 100.0}]
  judge [expr {$annotated > 0 && $share <= 5.0}] $run "unannotated pins" [format "%.2f %%" $share] "<= 5 %"

  puts "\n$run"
  report_power -digits 4
  # groups of four (internal, switching, leakage, total): design, sequential,
  # combinational, clock, macro and pad
  set power [sta::design_power [sta::cmd_scene]]
  lassign [lrange $power 0 3] internal switching leakage total
  set clock_total [lindex $power 15]
  lassign [lrange $power 16 19] macro_internal macro_switching macro_leakage macro_total
  lassign [lrange $power 20 23] pad_internal pad_switching pad_leakage pad_total
  set cell_internal [expr {$internal - $macro_internal - $pad_internal}]
  set cell_switching [expr {$switching - $macro_switching - $pad_switching}]
  set cell_leakage [expr {$leakage - $macro_leakage - $pad_leakage}]
  set cell_total [expr {$total - $macro_total - $pad_total}]
  set ok [expr {[computed $cell_total $macro_total $clock_total] && $cell_total > 0 && $share <= 5.0}]
  judge $ok $run "standard-cell power" [milliwatts $cell_total] ""
  judge $ok $run "  internal" [milliwatts $cell_internal] ""
  judge $ok $run "  switching" [milliwatts $cell_switching] ""
  judge $ok $run "  leakage" [milliwatts $cell_leakage] ""
  judge $ok $run "clock network" [format "%.1f %%" [expr {$ok ? 100.0 * $clock_total / $cell_total : 0}]] ""
  judge [expr {[computed $macro_total] && $share <= 5.0}] $run "sram macros" [milliwatts $macro_total] ""
  if {$ok} { dict set results $run $cell_total }
}

# targets
foreach {run limit} {idle 15.0 partial 40.0} {
  if {[dict exists $results workload] && [dict exists $results $run]} {
    set ratio [expr {100.0 * [dict get $results $run] / [dict get $results workload]}]
    judge [expr {$ratio <= $limit}] $run "share of full load" [format "%.1f %%" $ratio] "<= $limit %"
  } else {
    judge 0 $run "share of full load" "not computed" "<= $limit %"
  }
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
judge [expr {$flops > 0 && $share >= 90.0}] design "gated flops" [format "%.1f %% of %d" $share $flops] ">= 90 %"

# report
set report [open $report_file w]
puts $report "typical corner (typ_1p20V_25C), parasitics from $spef"
puts $report "standard-cell power excludes the sram macros, and the clock network is its share of it\n"
puts $report [format "%-9s %-26s %14s %12s  %s" run figure value limit status]
foreach line $lines { puts $report $line }
puts $report "\nflops off the clock gates ([expr {$flops - $gated}] of $flops)"
dict for {group count} $free {
  puts $report [format "  %5d  %s" $count $group]
}
close $report

puts "$failures checks failed"
if {$failures} { exit 1 }
