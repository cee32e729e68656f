source [file join [file dirname [info script]] kit.tcl]

set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# all three corners are loaded, so each reference pin is the register nearest the
# mean clock arrival at every corner and not only at one
define_corners slow typ fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach corner {slow typ fast} {
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_db $build/final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/views/limpet_wdm_$corner.spef
}

set clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)

# constraints with every port delay resolved
set sdc $build/views/limpet_wdm.$mode.sdc
write_sdc -digits 6 $sdc

# written file stands alone
set channel [open $sdc r]
set lines [split [read $channel] \n]
close $channel
set port_delays 0
set references {}
foreach line $lines {
  if {[regexp {^\s*source\s} $line] || [string match *at_mean_arrival* $line]} {
    utl::error FLW 1001 "$sdc still sources or calls the sign-off procedures: $line"
  }
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr port_delays
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    utl::error FLW 1002 "port delay without a clock and reference pin in $sdc: $line"
  }
  dict set references $clock $pin 1
}
if {!$port_delays} { utl::error FLW 1003 "no port delays in $sdc" }

puts "$mode: $port_delays port delays written to $sdc"
dict for {clock pins} $references {
  puts "$mode: $clock port delays count from [join [dict keys $pins] {, }]"
}
