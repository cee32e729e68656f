yosys -import
source [file join [file dirname [info script]] kit.tcl]

set top limpet_wdm
set out $::env(SYNTH_OUT)
set rtl $::env(SYNTH_RTL)
set period_ps 8477
file mkdir $out

read_liberty -lib -overwrite {*}$slow_libs

read_slang --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$rtl
hierarchy -check -top $top

synth -top $top -booth -noabc
yosys rename -wire
opt -purge

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

# abc maps each module with the timing script
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_2"
puts $channel "set_load 10.0"
close $channel
abc -script [file join [file dirname [info script]] abc.script] \
  -liberty [lindex $slow_libs 0] {*}$dont_use_args -constr $constraints -D $period_ps
setundef -zero
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# flat netlist, cell names keep the instance path
yosys rename -enumerate -pattern _%_
flatten
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

set liberty_args [list -liberty [lindex $slow_libs 0] -liberty [lindex $slow_libs 1]]
tee -o $out/synth_stat.txt stat {*}$liberty_args

# standard cells counted without the buffers that abc adds, since the floorplan removes them
tee -q -o $out/synth_logic.json stat -json {*}$liberty_args $top/t:* $top/t:sg13g2_buf_* %d $top/t:$sram %d
package require json
set channel [open $out/synth_logic.json]
set stat [lindex [dict values [dict get [json::json2dict [read $channel]] modules]] 0]
close $channel
set types [dict get $stat num_cells_by_type]
set flops 0
set gates 0
dict for {type count} $types {
  if {[string match sg13g2_*df* $type]} { incr flops $count }
  if {$type eq "sg13g2_slgcp_1"} { incr gates $count }
}
set channel [open $out/synth_cells.txt w]
puts $channel [format "cells %d area_um2 %.0f flops %d clock_gates %d" \
  [dict get $stat num_cells] [dict get $stat area] $flops $gates]
close $channel
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
