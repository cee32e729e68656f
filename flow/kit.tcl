set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram.lef

set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]

# wire resistance (kohm/um) and capacitance (pF/um) of the routing layers, as extraction
# with the kit's rules gives them on average. the technology lef's values are about half.
set layer_rc {
  Metal2 {2.53519e-03 1.69121e-04}
  Metal3 {1.54329e-03 1.82832e-04}
  Metal4 {6.31424e-04 1.66454e-04}
  Metal5 {6.84051e-04 8.57431e-05}
}
set via_resistance 2.0e-03
# sign-off takes the maximum and minimum capacitance at the slow and fast corners
set corner_capacitance {slow 1.12 fast 0.88}

# clock gates come only from the rtl wrapper, and the bus holder is no logic
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
