source [file join [file dirname [info script]] kit.tcl]

# one corner a session, because with several loaded a timing model mixes their delays
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb

# abstract and netlist, once. the abstract gets its pin antennas in a later step.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/limpet_wdm.abstract.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/limpet_wdm.v
}

# parasitics
# sign-off extracts every corner with the nominal rules and scales all capacitance by the
# corner's factor in the unit line of the spef, resistance unchanged. the same is done here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $build/views_$corner.nominal.spef
write_spef $nominal

set scale [expr {[dict exists $corner_capacitance $corner] ? [dict get $corner_capacitance $corner] : 1}]
set spef $views/limpet_wdm_$corner.spef
set source [open $nominal r]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    if {$line ne "*C_UNIT 1 PF"} { utl::error FLW 701 "unexpected capacitance unit in $nominal: $line" }
    puts $target "*C_UNIT $scale PF"
    set scaled 1
    break
  }
  puts $target $line
}
if {!$scaled} { utl::error FLW 702 "no capacitance unit in the header of $nominal" }
fcopy $source $target
close $source
close $target
file delete $nominal
puts "spef $corner: capacitance scaled by $scale"

# timing model with the routed clock tree
# the chip times its own drivers into the block's pins, so the constraints' driving cells
# are left out. write_timing_model would count them into every arc.
read_spef $spef
set clock_tree_built 1
rename set_driving_cell kept_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename kept_driving_cell set_driving_cell
# the constraints' clock arrivals make the timer reduce every net with the output loads on
# it, and the model takes those loads off again. reading the parasitics again drops the
# reduced nets, so the output arcs don't count the load twice (30 ps at typ).
read_spef $spef
write_timing_model -library_name limpet_wdm_${corner}_late -cell_name limpet_wdm $views/limpet_wdm_${corner}_late.lib

# early clock to output shifts
# write_timing_model keeps only the late arrival at each output, so every output and edge gets
# the flat block's early minus late arrival, which flow/early_model.py adds to the late model's
# delay tables. the derates that write_timing_model set aside are dropped, and the parasitics
# are read again for the reason above.
unset_timing_derate
read_spef $spef
set shifts [open $build/views_early_$corner.tsv w]
puts $shifts [join {pin edge start {late ns} {early ns} {shift ns}} \t]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    # a path from an input port stands for a combinational arc, any other for its clock's port.
    # the bound on ctrl_rst_n puts its paths to the AXI ready and valid outputs in a group of
    # their own, so an output can end one path of each group, and each start gets its own
    # shift. the next search frees the paths, so they are read at once.
    set arrivals {}
    foreach side {max min} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $side] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
          set start [lindex [get_property [get_property $path startpoint_clock] sources] 0]
        }
        set start [get_full_name $start]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        if {[dict exists $arrivals $start $side]} {
          set arrival [expr {$side eq "max" ? max($arrival, [dict get $arrivals $start $side]) : min($arrival, [dict get $arrivals $start $side])}]
        }
        dict set arrivals $start $side $arrival
      }
    }

    dict for {start sides} $arrivals {
      if {![dict exists $sides max]} { utl::error FLW 703 "$name $edge has an early path from $start but no late one" }
      set late [dict get $sides max]
      # an input with no hold relation, such as a reset pin, has no early path, and its arc
      # keeps the late delay
      if {[dict exists $sides min]} {
        set early [dict get $sides min]
      } elseif {[get_property [get_ports $start] direction] eq "input"} {
        set early $late
      } else {
        utl::error FLW 704 "$name $edge has a late path from $start but no early one"
      }
      puts $shifts [join [list $name $edge $start {*}[lmap value [list $late $early [expr {$early - $late}]] { format %.5f $value }]] \t]
    }
  }
}
close $shifts
