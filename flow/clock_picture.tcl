source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CLOCK_PICTURE_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc rectangle {box} {
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::scale}] [expr {[$box yMin] / $::scale}] \
    [expr {[$box xMax] / $::scale}] [expr {[$box yMax] / $::scale}]
}

# ungated part of a clock
# from the port through buffers and inverters. a clock gate is recorded and not entered,
# and registers, macros and antenna diodes end the walk.
proc walk {net} {
  if {$net eq "NULL" || [info exists ::visited([$net getName])]} return
  set ::visited([$net getName]) 1
  lappend ::nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend ::cells [list buffer [$inst getName] $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { walk [$output getNet] }
      }
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend ::cells [list gate [$inst getName] $inst]
    }
  }
}

set shapes [open $::env(CLOCK_PICTURE_SHAPES) w]
foreach port {clk ctrl_clk} {
  set nets {}
  set cells {}
  walk [[$block findBTerm $port] getNet]

  # routed segments, vias left out
  set segments 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { utl::error FLW 801 "[$net getName] has no routed wire" }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} continue
        puts $shapes "segment $port [[$shape getTechLayer] getName] [rectangle [$shape getBox]]"
        incr segments
      }
    }
  }

  set counts {buffer 0 gate 0}
  foreach cell [lsort -index 1 -unique $cells] {
    lassign $cell kind name inst
    puts $shapes "$kind $port $name [rectangle [$inst getBBox]]"
    dict incr counts $kind
  }
  puts "$port: [llength $nets] nets, $segments segments, [dict get $counts buffer] buffers, [dict get $counts gate] gates"
}
close $shapes
