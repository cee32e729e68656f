source [file join [file dirname [info script]] common.tcl]
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]

# the centre gap lies between the inner banks, the band between the two rows
set gap_west [$die xMin]
set gap_east [$die xMax]
set band_south [$die yMin]
set band_north [$die yMax]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $centre} { set gap_west [expr {max($gap_west, [$box xMax])}] }
  if {[$box xMin] >= $centre} { set gap_east [expr {min($gap_east, [$box xMin])}] }
  if {[$inst getOrient] eq "R0"} {
    set band_north [expr {min($band_north, [$box yMin])}]
  } else {
    set band_south [expr {max($band_south, [$box yMax])}]
  }
}
set halo [dbu $bank_halo_pins]
set gap [format "%.2f-%.2f" [microns [expr {$gap_west + $halo}]] [microns [expr {$gap_east - $halo}]]]
set band [format "%.2f-%.2f" [microns [expr {$band_south + $halo}]] [microns [expr {$band_north - $halo}]]]
set middle [microns $centre]

# clk enters at the middle of the north edge, where its trunk starts
set_io_pin_constraint -pin_names {clk} -region top:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not $north_pins clk] -region top:$gap
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap
set_io_pin_constraint -pin_names $west_pins -region left:$band

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2

save_stage 4_pins
