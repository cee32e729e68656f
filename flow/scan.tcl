source [file join [file dirname [info script]] common.tcl]
open_stage 4_pins

# flops are swapped for their scan twins before the power grid, because scan_replace
# crashes on this kit once the grid is built. the chains are stitched after placement.
set_dft_config -max_chains 16 -clock_mixing no_mix
report_dft_config
scan_replace

# until the chains are stitched every scan enable hangs on scan_en and every flop shifts
# its own output, so no pin floats and check_setup sees no unconstrained endpoint
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
puts "scan flops $scan_flops, flops left without scan $plain_flops"
if {$plain_flops} { utl::error FLW 501 "$plain_flops flops have no scan twin" }
check_constraints

save_stage 5_scan
