source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails tied straight to the topmetal1 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank grid
# VDD straps 20.16 um apart cross both the periphery VDD! pins in the lowest 47 um
# of the bank and the array VDDARRAY! pins above them
define_pdn_grid -name banks -macro -cells $sram -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -spacing 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen

# metal5 straps over the logic are drawn here, because pdngen looks for the rails'
# connection on the next strap layer up and rejects a parallel one. each strap is laid
# on a rail of its own net, so it joins that rail's stacks to topmetal1 and keeps clear
# of the other net's stacks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [expr {[dbu 2.2] / 2}]
set pitch [dbu [expr {10 * $row_height}]]
set halo [dbu $bank_halo_pins]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach {net shift} [list VSS 0 VDD [dbu $row_height]] {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {[$core yMin] + $shift}]} {$y < [$core yMax]} {incr y $pitch} {
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y + $half_width < $y1 || $y - $half_width > $y2} continue
      set cut {}
      foreach span $spans {
        lassign $span left right
        if {$left < $x1} { lappend cut [list $left [expr {min($right, $x1)}]] }
        if {$right > $x2} { lappend cut [list [expr {max($left, $x2)}] $right] }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span left right
      odb::dbSBox_create $wire $metal5 $left [expr {$y - $half_width}] $right [expr {$y + $half_width}] STRIPE
    }
  }
}

global_connect
check_supply_pins

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_pdn
