# deliberate fault, a cell class that the power split does not know: the stronger flops
source [file join [file dirname [info script]] .. .. flow cell_classes.tcl]

rename cell_class flow_cell_class
proc cell_class {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_2"} { return strong_flop }
  return [flow_cell_class $inst]
}
