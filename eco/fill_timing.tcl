set clock_tree_built 1
set corners {slow fast}
source flow/common.tcl

set fill_dir [file normalize $::env(FILL_DIR)]
set database [file normalize $::env(FILL_ODB)]
set shapes_file $::env(FILL_SHAPES)
set filled_odb $fill_dir/filled.odb
if {$filled_odb eq $database} { utl::error FLW 1101 "$database would be written over" }
file mkdir $fill_dir
file delete $fill_dir/fill_timing.rpt
set started [clock seconds]

read_db $database
set block [ord::get_db_block]

# fill shapes as grounded metal
# the shapes are added as a special wire of VSS, because extraction takes the special wires
# of supply nets as ground and passes over the database's own fill objects (dbFill)
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} { utl::error FLW 1102 "no ground net VSS" }
set fill_wire [odb::dbSWire_create $ground ROUTED]
set die [$block getDieArea]
set fill_layers {}
set shape_counts {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  dict set fill_layers $name [[ord::get_db_tech] findLayer $name]
  dict set shape_counts $name 0
}
# activ and gatpoly fill lie below metal1, where the extraction rules know only the
# substrate, so their shapes are counted and left out
set front_end_layers {Activ GatPoly}
set front_end_count 0

set channel [open $shapes_file]
if {[string match *.gz $shapes_file]} { zlib push gunzip $channel }
set line_number 0
set number {(0|-?[1-9][0-9]*)}
while {[gets $channel line] >= 0} {
  incr line_number
  if {![regexp "^\\s*(\\S+)\\s+$number\\s+$number\\s+$number\\s+$number\\s*\$" $line -> name x1 y1 x2 y2]
      || !([dict exists $fill_layers $name] || $name in $front_end_layers) || $x1 >= $x2 || $y1 >= $y2
      || $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    utl::error FLW 1103 "$shapes_file line $line_number is no fill shape inside the die: $line"
  }
  if {$name in $front_end_layers} {
    incr front_end_count
    continue
  }
  odb::dbSBox_create $fill_wire [dict get $fill_layers $name] $x1 $y1 $x2 $y2 FILLWIRE
  dict incr shape_counts $name
}
close $channel
set shape_total [tcl::mathop::+ {*}[dict values $shape_counts]]
if {!$shape_total} { utl::error FLW 1104 "$shapes_file holds no metal fill shapes" }
write_db $filled_odb
puts "fill: $shape_total shapes planted in [expr {[clock seconds] - $started}] s"

# extraction
# each extraction runs in a session of its own, exactly as the flow's, and the corner
# files are scaled in the unit line as in the eco
proc extract {odb stem} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $stem.spef
  set started [clock seconds]
  exec openroad -no_init -exit flow/extract.tcl >& $stem.extract.log
  foreach {corner factor} $::corner_capacitance {
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $factor PF/" $stem.spef > ${stem}_$corner.spef
    exec grep -q "^\\*C_UNIT $factor PF\$" ${stem}_$corner.spef
  }
  puts "fill: [file tail $odb] extracted in [expr {[clock seconds] - $started}] s"
}
extract $database $fill_dir/base
extract $filled_odb $fill_dir/filled

# net capacitance
# totals of the nominal extraction in ff, wire and coupling, keyed by the net name without
# the spef escapes
proc read_net_caps {spef} {
  set names {}
  set caps {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
      dict set caps [string map {\\ {}} [dict get $names $key]] [expr {$cap * 1000.0}]
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
  }
  close $channel
  if {![dict size $caps]} { utl::error FLW 1105 "$spef holds no nets" }
  return $caps
}
set base_caps [read_net_caps $fill_dir/base.spef]
set filled_caps [read_net_caps $fill_dir/filled.spef]
if {[lsort [dict keys $base_caps]] ne [lsort [dict keys $filled_caps]]} {
  utl::error FLW 1106 "the extractions with and without fill hold different nets"
}

set changed 0
set raised 0
set lowered 0
set increase_sum 0.0
set relative_sum 0.0
set largest {{} 0.0}
set largest_relative {{} 0.0}
set largest_decrease {{} 0.0}
dict for {net base} $base_caps {
  set increase [expr {[dict get $filled_caps $net] - $base}]
  set increase_sum [expr {$increase_sum + $increase}]
  if {$base > 0} { set relative_sum [expr {$relative_sum + $increase / $base}] }
  if {$increase == 0} continue
  incr changed
  if {$increase > 0} { incr raised } else { incr lowered }
  if {$increase > [lindex $largest 1]} { set largest [list $net $increase] }
  if {$base > 0 && $increase / $base > [lindex $largest_relative 1]} {
    set largest_relative [list $net [expr {$increase / $base}]]
  }
  if {$increase < [lindex $largest_decrease 1]} { set largest_decrease [list $net $increase] }
}
# fill that extraction passes over would give a bound of zero, so no change at all is an error
if {!$changed} { utl::error FLW 1107 "the fill changed the capacitance of no net" }
set net_count [dict size $base_caps]

# timing
setup_timing

proc read_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc slacks {} {
  set result {}
  foreach {corner side} {slow max slow min fast min} {
    dict set result $corner.$side [list [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
  }
  return $result
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} { return [get_nets -quiet [get_full_name $pin]] }
  return [get_nets -quiet -of_objects $pin]
}

# worst endpoints and the nets of their paths, start to end. nets up to the startpoint are
# data, those ahead of it the launching clock.
proc worst_paths {side corner} {
  set ranked {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -slack_max 0.3] {
    lappend ranked [list [sta::time_sta_ui [$path_end slack]] $path_end]
  }
  set endpoints {}
  set nets {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    lassign $item slack path_end
    lappend endpoints [list [$path_end pin] $slack]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set kind data
    set path_nets {}
    foreach pin [[$path_end path] pins] {
      set net [net_of $pin]
      if {$net ne "" && $net ne "NULL"} { lappend path_nets [list [get_full_name $net] $kind] }
      if {[get_full_name $pin] eq $startpoint} { set kind clock }
    }
    foreach path_net [lreverse $path_nets] {
      if {![dict exists $nets [lindex $path_net 0]]} { dict set nets {*}$path_net }
    }
  }
  return [list $endpoints $nets]
}

proc endpoint_slack {pin side corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

read_parasitics $fill_dir/filled
set filled_slacks [slacks]
set worst {}
foreach {check side corner} {setup max slow hold min fast} {
  dict set worst $check.$corner [worst_paths $side $corner]
}

# read_spef replaces the parasitics of every net it holds, and both files hold the same nets
read_parasitics $fill_dir/base
set base_slacks [slacks]

# report
proc cap_line {label net} {
  set base [dict get $::base_caps $net]
  set filled [dict get $::filled_caps $net]
  return [format "%-22s %9.3f %9.3f %+9.3f %+7.1f%%  %s" $label $base $filled [expr {$filled - $base}] \
    [expr {$base > 0 ? 100.0 * ($filled - $base) / $base : 0.0}] $net]
}

set report [open $fill_dir/fill_timing.rpt w]
set counts {}
dict for {name count} $shape_counts { if {$count} { lappend counts "$name $count" } }
puts $report "database  $database"
puts $report "fill      $shapes_file, $shape_total shapes ([join $counts {, }])"
puts $report "          as grounded metal (special wire of VSS) in $filled_odb"
if {$front_end_count} {
  puts $report "          $front_end_count shapes of [join $front_end_layers { and }] left out"
}
puts $report ""
puts $report "Slack (ns)"
puts $report [format "%-6s %-6s %10s %10s %8s %10s %10s" corner check "wns before" "wns fill" change "tns before" "tns fill"]
foreach {corner check side} {slow setup max slow hold min fast hold min} {
  lassign [dict get $base_slacks $corner.$side] base_wns base_tns
  lassign [dict get $filled_slacks $corner.$side] filled_wns filled_tns
  puts $report [format "%-6s %-6s %+10.4f %+10.4f %+8.4f %10.4f %10.4f" $corner $check \
    $base_wns $filled_wns [expr {$filled_wns - $base_wns}] $base_tns $filled_tns]
}

puts $report ""
puts $report "Capacitance of the signal nets (nominal extraction, wire and coupling, fF)"
puts $report [format "%-22s %9s %9s %9s %8s  %s" "" before fill increase "" net]
puts $report [cap_line "largest increase" [lindex $largest 0]]
puts $report [cap_line "largest relative" [lindex $largest_relative 0]]
if {$lowered} { puts $report [cap_line "largest decrease" [lindex $largest_decrease 0]] }
puts $report [format "%-22s %+9.4f fF, %+.2f%% over %d nets" "mean increase" \
  [expr {$increase_sum / $net_count}] [expr {100.0 * $relative_sum / $net_count}] $net_count]
puts $report [format "%-22s %d (%d raised, %d lowered)" "nets changed" $changed $raised $lowered]

foreach {check corner} {setup slow hold fast} {
  lassign [dict get $worst $check.$corner] endpoints nets
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts $report ""
  puts $report "Worst $check endpoints at $corner with the fill, slack under 0.3 ns (ns)"
  puts $report [format "%10s %10s %8s  %s" before fill change endpoint]
  foreach endpoint $endpoints {
    lassign $endpoint pin filled_slack
    set base_slack [endpoint_slack $pin $side $corner]
    puts $report [format "%+10.4f %+10.4f %+8.4f  %s" $base_slack $filled_slack \
      [expr {$filled_slack - $base_slack}] [get_full_name $pin]]
  }
  puts $report ""
  puts $report "Nets of these paths (fF)"
  puts $report [format "%-22s %9s %9s %9s %8s  %s" kind before fill increase "" net]
  dict for {net kind} $nets {
    set key [string map {\\ {}} $net]
    if {[dict exists $base_caps $key]} {
      puts $report [cap_line $kind $key]
    } else {
      puts $report [format "%-22s %9s %9s %9s %8s  %s" $kind - - - "" $net]
    }
  }
}

puts $report ""
set verdicts {}
foreach {corner checks} {slow {setup max hold min} fast {hold min}} {
  set parts {}
  foreach {check side} $checks {
    lappend parts [format "%s %+.3f ns (%+.3f without)" $check \
      [lindex [dict get $filled_slacks $corner.$side] 0] [lindex [dict get $base_slacks $corner.$side] 0]]
  }
  lappend verdicts "$corner: slack with the fill as grounded metal, [join $parts {, }]"
}
puts $report [join $verdicts \n]
close $report
puts [join $verdicts \n]
puts "fill: report in $fill_dir/fill_timing.rpt, [expr {[clock seconds] - $started}] s in all"
