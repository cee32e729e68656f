# deliberate fault, dsp_valid moved from the north centre gap to the west edge
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/limpet_wdm"}]
source flow/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/9_placed.odb

set block [ord::get_db_block]
set bterm [$block findBTerm dsp_valid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set y [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal3] 0 $y 400 [expr {$y + 200}]
$bpin setPlacementStatus PLACED

file mkdir $build/faults
write_db $build/faults/move_pin.odb
