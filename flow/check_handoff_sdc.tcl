source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set build $::env(BUILD_DIR)
set spef $build/views/limpet_wdm_$corner.spef
set written $build/views/limpet_wdm.$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} { set written $::env(HANDOFF_SDC) }
set work $build/handoff_sdc
set stem [file rootname [file tail $written]]_$corner
set netlist $work/$stem.v
set written_slacks $work/$stem.slacks
set sta_log $work/$stem.sta.log

# worst setup and hold slack of every endpoint and port, in ns
proc pin_slacks {} {
  set slacks {}
  foreach object [concat [sta::endpoints] [all_inputs]] {
    dict set slacks [get_full_name $object] [list [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $slacks
}

# written constraints in plain OpenSTA
# this file runs again under sta for the written constraints, on a netlist of the same
# database, because the sdc procedures that the project constraints source refuse a second
# input delay with a reference pin on one port, so the two can't share a session
if {[info commands ord::get_db] eq ""} {
  sta::set_thread_count $::env(THREADS)
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_verilog $netlist
  link_design limpet_wdm
  read_spef $spef
  puts "reading $written"
  read_sdc $written
  set channel [open $written_slacks w]
  puts $channel [list worst [worst_slack -max] [worst_slack -min]]
  dict for {pin slack} [pin_slacks] { puts $channel [list $pin {*}$slack] }
  close $channel
  exit
}

# constraints under test stand alone
if {![file readable $written]} { utl::error FLW 1011 "$written is missing" }
set channel [open $written r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*source\s} $line] || [string match *at_mean_arrival* $line]
      || [regexp {^set_(input|output)_delay } $line] && ![string match {* -reference_pin *} $line]} {
    puts "fail  $mode $corner: $written is not resolved: $line"
    exit 1
  }
}
close $channel

# project constraints on the database
set_thread_count $::env(THREADS)
file mkdir $work
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $spef
set clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)

set project [pin_slacks]
set project_worst [list [worst_slack -max] [worst_slack -min]]

# reference pins of both
# at_mean_arrival measures the mean at the corners loaded, so at one corner it can choose
# another register than the written file, which was resolved at all three
set resolved $work/$stem.project.sdc
write_sdc -digits 6 $resolved
proc reference_pins {sdc} {
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $clock $pin 1
  }
  return $pins
}
set written_pins [reference_pins $written]
dict for {clock pins} [reference_pins $resolved] {
  if {![dict exists $written_pins $clock]} {
    puts "fail  $mode $corner: no port delay of $written counts from $clock"
    exit 1
  }
  foreach pin [dict keys $pins] {
    foreach other [dict keys [dict get $written_pins $clock]] {
      set lead [expr {1000 * ([get_property [get_pins $other] arrival_max_rise] - [get_property [get_pins $pin] arrival_max_rise])}]
      puts [format "%s %s %s: project counts from %s, written file from %s (%+.1f ps)" \
        $mode $corner $clock $pin $other $lead]
    }
  }
}

# written constraints timed in a fresh session
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $netlist
file delete $written_slacks
if {[catch {exec sta -no_init -exit [info script] > $sta_log 2>@1} message]} {
  puts "fail  $mode $corner: sta stopped on $written, see $sta_log"
  exit 1
}
set channel [open $sta_log r]
set complaints [lsearch -all -inline -regexp [split [read $channel] \n] {^(Warning|Error)}]
close $channel
if {[llength $complaints]} {
  puts "fail  $mode $corner: sta warns on $written: [lindex $complaints 0]"
  exit 1
}
file delete $netlist
set channel [open $written_slacks r]
set written_worst {}
set written {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {[lindex $line 0] eq "worst"} {
    set written_worst [lrange $line 1 2]
  } else {
    dict set written [lindex $line 0] [lrange $line 1 2]
  }
}
close $channel
if {[llength $written_worst] != 2} {
  puts "fail  $mode $corner: no worst slacks in $written_slacks"
  exit 1
}

# comparison
# a port path moves by the clock arrival between the two reference pins. the ctrl_clk
# register chosen at all three corners lies up to 8.4 ps from one corner's mean, so the two
# can differ by about twice that, and 20 ps is allowed (4.6 ps was measured at most).
set tolerance 20.0
proc difference {first second} {
  if {$first eq $second} { return 0.0 }
  if {[catch {expr {1000 * abs($first - $second)}} change]} { return Inf }
  return $change
}
set largest 0.0
set where "no pin"
set compared 0
foreach pin [lsort -unique [concat [dict keys $project] [dict keys $written]]] {
  if {![dict exists $project $pin] || ![dict exists $written $pin]} {
    puts "fail  $mode $corner: $pin is timed with one of the two constraints only"
    exit 1
  }
  foreach first [dict get $project $pin] second [dict get $written $pin] side {setup hold} {
    set change [difference $first $second]
    if {$change > $largest} {
      set largest $change
      set where "$side at $pin ($first against $second ns)"
    }
  }
  incr compared
}
foreach first $project_worst second $written_worst side {setup hold} {
  set change [difference $first $second]
  if {$change > $largest} {
    set largest $change
    set where "worst $side ($first against $second ns)"
  }
}

set summary [format "%s %s: %d pins, largest slack difference %.1f ps, %s, tolerance %.0f ps, worst setup %.1f ps, hold %.1f ps" \
  $mode $corner $compared $largest $where $tolerance [expr {1000 * [lindex $written_worst 0]}] [expr {1000 * [lindex $written_worst 1]}]]
if {$compared == 0 || $largest > $tolerance} {
  puts "fail  $summary"
  exit 1
}
puts "pass  $summary"
