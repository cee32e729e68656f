source [file join [file dirname [info script]] common.tcl]
open_stage 9_placed

set block [ord::get_db_block]

# clock root of a flop, traced up through the clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      utl::error FLW 601 "clock net [$net getName] is driven by [$driver getName], not a port or a clock gate"
    }
    return [clock_root [[$driver findITerm CLK] getNet]]
  }
  utl::error FLW 602 "clock net [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock, synchronizers left out
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr excluded
    continue
  }
  dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}
dict for {clock members} $flops {
  puts "clock $clock: [llength $members] scan flops"
  if {![dict exists $scan_chains $clock]} { utl::error FLW 603 "no chains planned for clock $clock" }
}
puts "flops kept out of the chains: $excluded"

# scan ports by bit
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> bit]} { dict set scan_in $bit $bterm }
  if {[regexp {^scan_out\\?\[([0-9]+)\\?\]$} [$bterm getName] -> bit]} { dict set scan_out $bit $bterm }
}

# the rtl ties every scan_out to one tie cell, which goes
set tie_nets {}
dict for {bit bterm} $scan_out {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {$net ni $tie_nets} { lappend tie_nets $net }
  }
}
foreach net $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[llength [$net getITerms]] == 1 && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    utl::error FLW 604 "scan_out tie net [$net getName] still has loads"
  }
}

# order each clock's flops into bands of equal count from south to north. a chain runs
# east along the north half of its band and back west along the south half, so both its
# ends lie near the scan ports on the west edge.
set chains {}
set next_bit 0
dict for {clock count} $scan_chains {
  set members [lsort -integer -index 2 [lmap inst [dict get $flops $clock] { list $inst {*}[centre $inst] }]]
  set total [llength $members]
  set bits [lrange [lsort -integer [dict keys $scan_in]] $next_bit [expr {$next_bit + $count - 1}]]
  incr next_bit $count
  # ports of this clock by height, so the southmost band gets the southmost port
  set bits [lsort -command [list apply {{ports a b} {
    set ya [[[dict get $ports $a] getBBox] yMin]
    set yb [[[dict get $ports $b] getBBox] yMin]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
  }} $scan_in] $bits]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set slice [lrange $members $first $last]
    set half [expr {[llength $slice] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $slice $half end]]
    dict set chains [lindex $bits $band] [list $clock [lmap item [concat $north $south] { lindex $item 0 }]]
  }
}

# port buffers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer {name bterm} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set box [$bterm getBBox]
  $inst setLocation [expr {max([$box xMin], [[[ord::get_db_block] getCoreArea] xMin])}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
set report [open $build/scan_chains.rpt w]
puts $report [format "%-5s %-9s %6s %10s  %s" chain clock flops wire_um "first -> last"]
dict for {bit chain} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $chain clock members

  set input [port_buffer scan_in_buffer_$bit [dict get $scan_in $bit]]
  [$input findITerm A] connect [[dict get $scan_in $bit] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$bit]
  [$input findITerm X] connect $previous

  set length 0
  set last_xy [centre $input]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set xy [centre $inst]
    incr length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
  }

  set output [port_buffer scan_out_buffer_$bit [dict get $scan_out $bit]]
  [$output findITerm A] connect $previous
  set port_net [odb::dbNet_create $block [[dict get $scan_out $bit] getName]]
  [dict get $scan_out $bit] connect $port_net
  [$output findITerm X] connect $port_net

  puts $report [format "%-5d %-9s %6d %10.0f  %s -> %s" $bit $clock [llength $members] [microns $length] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $build/scan_chains.rpt]

# the synchronizer flops keep their own output on SCD and hold it through shift
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

save_stage 10_chains
