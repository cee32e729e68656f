source [file join [file dirname [info script]] kit.tcl]

set build $::env(BUILD_DIR)
set cases $build/clock_skew
set report $build/views/limpet_wdm.clock_skew.rpt
set directions {{ctrl_clk clk} {clk ctrl_clk}}

# allowed skew between the clk and ctrl_clk pins, from the worst slack of the paths between
# the two clocks in every mode and corner. a ctrl_clk edge that reaches its pin s ns after the
# clk edge takes s from the setup of paths into clk and from the hold of paths into ctrl_clk,
# and gives it to the other two, so each direction is bounded by the smaller of two slacks.
if {![info exists ::env(VIEW_CORNER)]} {
  set early {}
  set late {}
  set lines {}
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set file $cases/${mode}_$corner.tsv
      if {![file readable $file]} { utl::error FLW 1201 "no crossing slacks for $mode at $corner: $file" }
      set channel [open $file]
      set found 0
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] from to check slack start end
        incr found
        if {$slack eq "none"} {
          lappend lines [format "%-5s %-4s %-8s -> %-8s %-5s    none" $mode $corner $from $to $check]
          continue
        }
        lappend lines [format "%-5s %-4s %-8s -> %-8s %-5s %+7.3f  %s -> %s" $mode $corner $from $to $check $slack $start $end]
        if {($from eq "ctrl_clk") == ($check eq "hold")} {
          dict set early $mode/$corner/$from/$check $slack
        } else {
          dict set late $mode/$corner/$from/$check $slack
        }
      }
      close $channel
      if {$found != 4} { utl::error FLW 1202 "$file holds $found of the 4 crossing slacks" }
    }
  }
  set early_ns [tcl::mathfunc::min {*}[dict values $early]]
  set late_ns [tcl::mathfunc::min {*}[dict values $late]]
  set channel [open $report w]
  puts $channel "allowed skew of the ctrl_clk pin against the clk pin, from the final layout"
  puts $channel [format "ctrl_clk early by at most %.3f ns" $early_ns]
  puts $channel [format "ctrl_clk late by at most %.3f ns" $late_ns]
  puts $channel ""
  puts $channel "worst slack of the paths between the clocks, ns"
  foreach line $lines { puts $channel $line }
  close $channel
  puts [format "clock skew: ctrl_clk early by at most %.3f ns, late by at most %.3f ns" $early_ns $late_ns]
  if {$early_ns < 0 || $late_ns < 0} { utl::error FLW 1203 "the paths between the clocks leave no skew in one direction" }
  exit
}

# one mode and corner a session
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $::env([string toupper $mode]_SDC)
if {[info exists ::env(CLOCK_SKEW_SDC)]} { set sdc $::env(CLOCK_SKEW_SDC) }
set_thread_count $::env(THREADS)
file mkdir $cases

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $build/views/limpet_wdm_$corner.spef
set clock_tree_built 1
read_sdc $sdc

set rows {}
foreach direction $directions {
  lassign $direction from to
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    # scan shift selects the scan data, so no functional path crosses there and a direction can
    # be empty. the functional mode must time all four.
    if {[llength $path] != 1} {
      if {$mode eq "func"} { utl::error FLW 1204 "no $check path from $from to $to in $mode at $corner" }
      lappend rows [join [list $from $to $check none - -] \t]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [join [list $from $to $check [format %.4f [get_property $path slack]] $start $end] \t]
  }
}

set file $cases/${mode}_$corner.tsv
if {[info exists ::env(CLOCK_SKEW_TSV)]} { set file $::env(CLOCK_SKEW_TSV) }
set channel [open $file w]
puts $channel [join $rows \n]
close $channel
puts "clock skew: $mode $corner written"
