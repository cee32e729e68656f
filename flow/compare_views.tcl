source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
set late_model $build/views/limpet_wdm_${corner}_late.lib
if {[info exists ::env(VIEW_LATE_MODEL)]} { set late_model $::env(VIEW_LATE_MODEL) }
set early_model $build/views/limpet_wdm_${corner}_early.lib
if {[info exists ::env(VIEW_EARLY_MODEL)]} { set early_model $::env(VIEW_EARLY_MODEL) }
set report $build/views_compare_$corner.rpt
if {[info exists ::env(VIEW_COMPARE_REPORT)]} { set report $::env(VIEW_COMPARE_REPORT) }
set stem [file rootname $report]

# comparison constraints
# the functional constraints are read before the tree is declared, so every port delay
# counts from the clock at its port and both sessions get the same plain numbers.
# write_timing_model sets the constraints' derates aside while it times the block, so its
# arcs hold no on-chip variation (they match the flat block timed without derates to 0.01 ps
# and miss it by about 0.1 ns with them), and both sessions run without derates.
proc read_comparison_constraints {} {
  # the model was written without driving cells, and its reset arcs are plain setup arcs
  # with the clock tree in them, so the max delays from the reset ports are left out too
  rename set_driving_cell kept_driving_cell
  rename set_max_delay kept_max_delay
  proc set_driving_cell {args} {}
  proc set_max_delay {args} {}
  read_sdc $::env(FUNC_SDC)
  rename set_driving_cell {}
  rename set_max_delay {}
  rename kept_driving_cell set_driving_cell
  rename kept_max_delay set_max_delay
  unset_timing_derate

  # with an ideal clock the timer moves the model's clock pins back by its clock tree
  # path (macro clock tree delay), although the arcs already count from the pins
  set_propagated_clock [all_clocks]
}

# worst path of every port and edge
# inputs give setup and hold slack, outputs the arrival from the launching clock edge
proc port_rows {} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    switch [get_property $port direction] {
      input {
        set checks {setup max hold min}
        set from from
        set clock endpoint_clock
      }
      output {
        set checks {{clock to output max} max {clock to output min} min}
        set from to
        set clock startpoint_clock
      }
      default { continue }
    }
    foreach {check side} $checks {
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_$from $port -path_delay $side]
        if {![llength $path]} continue
        set value [expr {$from eq "from" ? [$path slack] : [$path data_arrival_time]}]
        lappend rows [list $name $check $edge [get_name [get_property $path $clock]] [sta::time_sta_ui $value]]
      }
    }
  }
  return $rows
}

# model session
# the model cell is placed in a wrapper with the block's own ports. the late model is the max
# library and the early model the min library, as a chip reads them.
if {[info exists ::env(VIEW_COMPARE_SESSION)]} {
  read_liberty -max $late_model
  read_liberty -min $early_model
  set cell [lindex [get_lib_cells limpet_wdm_*_late/limpet_wdm] 0]
  if {$cell eq ""} { error "no cell limpet_wdm in $late_model" }
  set ports {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)(\[\d+:\d+\])$} [$port bus_name] -> name range]} {
      lappend declarations "  $direction $range $name;"
    } else {
      set name [$port bus_name]
      lappend declarations "  $direction $name;"
    }
    lappend ports $name
  }
  $iterator finish
  set connections {}
  foreach name $ports { lappend connections ".$name\($name\)" }
  set wrapper [open $stem.wrapper.v w]
  puts $wrapper "module limpet_wdm_model ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  limpet_wdm block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $stem.wrapper.v
  link_design limpet_wdm_model

  read_comparison_constraints
  set rows [port_rows]

  # clock tree paths, the min one from the early model and the max one from the late
  set models [dict create min $early_model max $late_model]
  dict for {side model} $models {
    set channel [open $model r]
    set text($side) [read $channel]
    close $channel
  }
  foreach clock {clk ctrl_clk} {
    dict for {side model} $models {
      set start [string first "pin(\"$clock\")" $text($side)]
      if {$start < 0} { error "no pin $clock in $model" }
      set end [string first "pin(" $text($side) [expr {$start + 1}]]
      set group [string range $text($side) $start [expr {$end < 0 ? "end" : $end}]]
      if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[-0-9.\]+)\"\\)" \
        $group -> tree($side)]} {
        error "no ${side}_clock_tree_path rise of $clock in $model"
      }
    }
    lappend rows [list $clock {insertion min} rise $clock $tree(min)]
    lappend rows [list $clock {insertion max} rise $clock $tree(max)]
    lappend rows [list $clock {register insertion min} rise $clock $tree(min)]
    lappend rows [list $clock {register insertion mean} rise $clock [expr {($tree(min) + $tree(max)) / 2}]]
  }

  set channel [open $stem.model w]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
  exit
}

set_thread_count $::env(THREADS)
foreach input [list $late_model $early_model $build/final.odb $build/views/limpet_wdm_$corner.spef] {
  if {![file readable $input]} { utl::error FLW 1101 "$input is missing" }
}
file mkdir [file dirname $report]
file delete $stem.model

set ::env(VIEW_COMPARE_SESSION) model
if {[catch {exec sta -no_init -no_splash -exit [info script] > $stem.model.log 2>@1}] || ![file exists $stem.model]} {
  utl::error FLW 1102 "model session failed, see $stem.model.log"
}
unset ::env(VIEW_COMPARE_SESSION)
set expected {}
set channel [open $stem.model r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port check edge clock value
  dict set expected [list $port $check $edge] [list $clock $value]
}
close $channel

# flat session
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $build/views/limpet_wdm_$corner.spef
read_comparison_constraints
set rows [port_rows]

# insertion delay at the clock pins of the registers and the sram
foreach clock {clk ctrl_clk} {
  set sinks {}
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    lappend sinks $arrivals
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram} { lappend registers $arrivals }
  }
  if {![llength $registers]} { utl::error FLW 1103 "$clock reaches no register" }
  set register_means [lmap arrivals $registers { expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2} }]
  lappend rows [list $clock {insertion min} rise $clock [tcl::mathfunc::min {*}[lmap arrivals $sinks { lindex $arrivals 0 }]]]
  lappend rows [list $clock {insertion max} rise $clock [tcl::mathfunc::max {*}[lmap arrivals $sinks { lindex $arrivals 1 }]]]
  lappend rows [list $clock {register insertion min} rise $clock [tcl::mathfunc::min {*}[lmap arrivals $registers { lindex $arrivals 0 }]]]
  lappend rows [list $clock {register insertion mean} rise $clock [expr {[tcl::mathop::+ {*}$register_means] / [llength $register_means]}]]
}

# early to late gap of the models' clock to output arcs
set gap {0.0 none}
dict for {key entry} $expected {
  lassign $key port check edge
  set early_key [list $port {clock to output min} $edge]
  if {$check ne {clock to output max} || ![dict exists $expected $early_key]} continue
  set difference [expr {1000.0 * ([lindex $entry 1] - [lindex [dict get $expected $early_key] 1])}]
  if {$difference > [lindex $gap 0]} { set gap [list $difference "$port $edge"] }
}

# comparison
# a model's min clock tree path is that of the sram clock pins, and it has no mean, so the
# register insertion rows are listed but not judged.
# the tolerance is 2 ps, because setup and hold agree to 0.01 ps and the clock to output
# arcs, a driver table read at the 10 fF load, stay within 0.8 ps of the delay calculator
# on the routed port nets at every corner.
set tolerance 2.0
set unjudged {{register insertion min} {register insertion mean}}
set channel [open $report w]
puts $channel "late   $late_model"
puts $channel "early  $early_model"
puts $channel "flat   $build/final.odb with [file tail $build/views/limpet_wdm_$corner.spef], corner $corner"
puts $channel "diff   flat minus model"
puts $channel ""
puts $channel [format "%-18s %-24s %-4s %-8s %9s %9s %9s  %s" port check edge clock "flat ns" "model ns" "diff ps" judged]
set judged 0
set failed 0
set largest {0.0 none}
foreach row $rows {
  lassign $row port check edge clock value
  set key [list $port $check $edge]
  set where "$port $check $edge"
  if {![dict exists $expected $key]} {
    puts $channel [format "%-18s %-24s %-4s %-8s %9.3f %9s %9s  %s" $port $check $edge $clock $value - - "fail, no arc in the model"]
    incr failed
    continue
  }
  lassign [dict get $expected $key] model_clock model_value
  dict unset expected $key
  set difference [expr {1000.0 * ($value - $model_value)}]
  set line [format "%-18s %-24s %-4s %-8s %9.3f %9.3f %9.1f" $port $check $edge $clock $value $model_value $difference]
  if {$check in $unjudged} {
    puts $channel "$line  no"
    continue
  }
  incr judged
  if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $where] }
  if {$clock ne $model_clock} {
    puts $channel "$line  fail, the model's arc is to $model_clock"
    incr failed
  } elseif {abs($difference) > $tolerance} {
    puts $channel "$line  fail"
    incr failed
  } else {
    puts $channel "$line  yes"
  }
}
dict for {key entry} $expected {
  lassign $key port check edge
  lassign $entry clock value
  puts $channel [format "%-18s %-24s %-4s %-8s %9s %9.3f %9s  %s" $port $check $edge $clock - $value - "fail, no path in the flat block"]
  incr failed
}
puts $channel ""

set summary [format "largest difference %.1f ps at %s, tolerance %.1f ps, %d rows judged" \
  [lindex $largest 0] [lindex $largest 1] $tolerance $judged]
set note [format "note %s: the early clock to output arcs come up to %.1f ps before the late ones (%s)" \
  $corner {*}$gap]
if {$failed || !$judged} {
  set verdict "fail $corner: $failed rows fail, $summary"
} else {
  set verdict "pass $corner: $summary"
}
puts $channel $note
puts $channel $verdict
close $channel
puts $note
puts $verdict
if {$failed || !$judged} { utl::error FLW 1104 "the $corner model differs from the flat block, see $report" }
