source [file join [file dirname [info script]] kit.tcl]

# one corner a session, because with several loaded a timing model mixes their delays
set corner $::env(VIEW_CORNER)
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
set build $::env(BUILD_DIR)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb

# abstract and netlist, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/limpet_wdm.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/limpet_wdm.v
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/limpet_wdm_$corner.spef
read_spef $views/limpet_wdm_$corner.spef

# timing model with the routed clock tree
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# the clock ports' driving cell would be counted into every arc of the model
set_input_transition 0 [get_ports {clk ctrl_clk}]
write_timing_model -library_name limpet_wdm_$corner -cell_name limpet_wdm $views/limpet_wdm_$corner.lib
