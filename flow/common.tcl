source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]
# a release's own settings over the flow's
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

set top limpet_wdm
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# a stage that sets corners before sourcing this file times hold at the fast corner too
if {[info exists corners]} {
  define_corners {*}$corners
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
} else {
  foreach lib $slow_libs { read_liberty $lib }
}

# a constraint that matches nothing only warns in the timer, so any warning stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {$warnings} { utl::error FLW 101 "$sdc gave $warnings timer warnings" }
}

# check_setup only warns, so any finding stops the flow
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set findings [regexp -all -line {^Warning: There (is|are) [0-9]+ .*$} $log]
  if {$findings} { utl::error FLW 103 "check_setup reported $findings kinds of finding" }
}

proc setup_timing {} {
  global dont_use layer_rc via_resistance corner_capacitance
  set_dont_use $dont_use

  # a session with one corner is the slow one. set_wire_rc -layer would take the lef's
  # values at every corner, so the estimate's wires are given in figures.
  foreach corner [expr {[info exists ::corners] ? $::corners : {slow}}] {
    set option [expr {[info exists ::corners] ? [list -corner $corner] : {}}]
    set scale [dict get $corner_capacitance $corner]
    dict for {layer rc} $layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$option
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance $via_resistance {*}$option
    }
    foreach {kind layer} {-signal Metal3 -clock Metal5} {
      lassign [dict get $layer_rc $layer] resistance capacitance
      set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$option
    }
  }
  read_constraints $::env(FUNC_SDC)
}

# metal1 carries the rails and cell pins, signals route above it up to metal5. clock nets
# are held to metal4 and metal5, whose wires the tree's estimate assumes.
proc open_stage {name} {
  read_db $::build/$name.odb
  setup_timing
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { utl::error FLW 102 "$open supply pins are not on a supply net" }
}

# detailed routing with antenna rounds
# the router's wires can still break an antenna rule that the global routes did not, so
# those nets get diodes and are routed again. a long metal3 run to several bank ends kept
# breaking it after two rounds with one diode a pin, so later rounds may add more.
proc route_with_antennas {drc_report antenna_report} {
  set arguments [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$arguments
  set rounds 0
  while {[check_antennas] && $rounds < $::antenna_route_rounds} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $::antenna_ratio_margin
    detailed_route {*}$arguments
    incr rounds
  }
  puts "antenna rounds after routing $rounds"
  check_antennas -report_file $antenna_report

  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

proc microns {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# slack at each corner, into a report of the stage
proc report_timing_summary {stage} {
  set report [open $::build/$stage.rpt w]
  foreach scene [sta::scenes] {
    set lines {}
    foreach {check side} {setup max hold min} {
      lappend lines [format "%-5s %-5s wns %8s tns %10s" $scene $check \
        [sta::format_time [sta::worst_slack_scene $scene $side] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]]
    }
    foreach line $lines {
      puts $report $line
      puts $line
    }
  }
  set area [expr {[rsz::design_area] * 1e12}]
  puts $report [format "cell area %.0f um2" $area]
  puts [format "cell area %.0f um2" $area]
  close $report
}
