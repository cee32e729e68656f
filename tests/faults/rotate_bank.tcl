# deliberate fault, bank 2 mirrored so its pins face north, into the core edge
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/limpet_wdm"}]
source flow/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/9_placed.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_bank*2*].u_bank.u_sram.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

file mkdir $build/faults
write_db $build/faults/rotate_bank.odb
