source [file join [file dirname [info script]] common.tcl]
open_stage 6_pdn

# cells fill about a third of the space beside the banks, so a moderate target density
# keeps each unit together without crowding the bank pin edges. timing-driven weights
# pull the user table's admission cone together, which wire length alone spreads out.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

save_stage 7_global_place
