set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram.lef

set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]

# clock gates come only from the rtl wrapper, and the bus holder is no logic
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
