set clock_tree_built 1
set corners {slow fast}
source flow/common.tcl

set output $::env(KEEPOUT_SHAPES)
read_db $::env(KEEPOUT_ODB)
setup_timing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KEEPOUT_VIEWS)/limpet_wdm_$corner.spef
}
set block [ord::get_db_block]

# nets kept clear of fill
# fill next to a wire adds to its capacitance. the timing bound with fill everywhere took up
# to 0.10 ns of setup slack off a path, so every net of the paths within 0.25 ns of their limit
# at the slow corner keeps the fill away, and so does every clock net, whose delay sets skew and
# hold. the paths taken at each endpoint are the worst KEEPOUT_PATHS (see eco/fill.mk).
set setup_limit 0.25
set protected {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count $::env(KEEPOUT_PATHS) -slack_max $setup_limit] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set protected [$net getName] $net }
  }
}
set path_nets [dict size $protected]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set protected [$net getName] $net }
}
set clock_nets [expr {[dict size $protected] - $path_nets}]
if {!$path_nets || !$clock_nets} { utl::error FLW 1201 "no nets to keep clear: $path_nets on paths, $clock_nets clock" }

# wires of those nets, vias left out
set channel [zlib push gzip [open $output w]]
set shapes 0
foreach net [dict values $protected] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set segment [odb::dbWirePathShape]
    while {[$iterator getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      puts $channel "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr shapes
    }
  }
}
close $channel
puts "keep-out: $path_nets nets of paths under $setup_limit ns at slow, $clock_nets clock nets, $shapes wire shapes"
