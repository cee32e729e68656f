source [file join [file dirname [info script]] kit.tcl]

# worst paths of the final database at one corner and mode, for the run records
set corner $::env(VIEW_CORNER)
set mode $::env(PATHS_MODE)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $build/views/limpet_wdm_$corner.spef
set clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)

set report $build/paths_${mode}_$corner.rpt
set format {-format full_clock_expanded -fields {fanout cap slew} -digits 3}
proc section {title args} {
  puts $::channel "== $title"
  utl::teeStringBegin
  report_checks {*}$args {*}$::format
  puts $::channel [utl::teeStringEnd]
}
set channel [open $report w]
section "worst setup path" -path_delay max
section "worst hold path" -path_delay min
if {$mode eq "func"} {
  foreach group {dsp sm s_axi} {
    set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
    if {[llength $inputs]} { section "worst setup path from ${group}_ inputs" -path_delay max -from $inputs }
    if {[llength $outputs]} { section "worst setup path to ${group}_ outputs" -path_delay max -to $outputs }
  }
}
close $channel
puts "paths written to $report"
