set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
open_stage 11_cts

# scan_en is left free here, so shift paths get hold repair in the same pass. the
# sign-off modes hold it at 0 and 1.
unset_case_analysis [get_ports scan_en]

# every switching port gets a buffer beside it
buffer_ports -inputs -outputs

# synthesis leaves one tie cell per module, the widest on 1,680 flop resets, so each
# load first gets a tie cell beside it
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# shared tie cells
# ties of one kind that fall in one square of tie_share_span then share a cell, up to
# tie_share_fanout loads, which takes 6,200 ties on flop resets and sram test pins down
# to about a sixth
set block [ord::get_db_block]
set span [dbu $tie_share_span]
set shared 0
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $span}] [expr {$y / $span}]" $inst
  }
  dict for {square ties} $squares {
    for {set first 0} {$first < [llength $ties]} {incr first $tie_share_fanout} {
      set kept_net [[[lindex $ties $first] findITerm $pin] getNet]
      foreach tie [lrange $ties [expr {$first + 1}] [expr {$first + $tie_share_fanout - 1}]] {
        set net [[$tie findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          $iterm disconnect
          $iterm connect $kept_net
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr shared
      }
    }
  }
}
puts "$shared tie cells removed by sharing"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_passes 20
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 20
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_timing_summary cts_repair

save_stage 12_cts_repair
