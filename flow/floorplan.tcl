source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design $top
setup_timing
check_constraints

# buffers from abc, repair puts back the ones that placement needs
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# the outline was sized from the frozen netlist at 53% utilization and 4:1, and is fixed
# since, so the core is the die less its margins
lassign $die_size die_width die_height
set width [expr {$die_width - 2.0 * $core_margin_x}]
set height [expr {$die_height - 2.0 * $core_margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]

# tracks on the cell pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
set density_pct [expr {100.0 * $cell_area / ($core_um2 - $macro_area)}]
set report [open $build/floorplan.rpt w]
foreach {label value} [list \
    cells $cell_count \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]] \
    die_um [format "%.2f x %.2f" $die_width $die_height] \
    utilization_pct [format %.2f $utilization_pct] \
    density_beside_macros_pct [format %.2f $density_pct]] {
  puts $report "$label $value"
  puts "$label $value"
}
close $report

save_stage 2_floorplan
