source [file join [file dirname [info script]] kit.tcl]

# a session of its own, because extraction drops the router's patches from the database
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
