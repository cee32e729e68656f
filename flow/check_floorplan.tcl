source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "fail  $message"
    incr ::failures
  }
}

proc microns {dbu} { return [expr {$dbu / 1000.0}] }

proc area_figures {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $cells / ($core_area - $macros)}]]
}

# utilization, whose target holds at the floorplan of the synthesized netlist
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
lassign [area_figures [[$floorplan_db getChip] getBlock]] fill density
judge [expr {abs($fill - 100.0 * $utilization) <= 0.5}] \
  [format "floorplan utilization %.2f%% (cells and macros over core, target %.0f%%)" $fill [expr {100.0 * $utilization}]]
judge [expr {$density <= 100.0 * $density_limit}] \
  [format "floorplan cell density beside the banks %.2f%% (at most %.0f%%)" $density [expr {100.0 * $density_limit}]]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [area_figures $block] fill density
puts [format "note  placed utilization %.2f%%, cell density beside the banks %.2f%%" $fill $density]
judge [expr {$density <= 100.0 * $placed_density_limit}] \
  [format "placed cell density beside the banks %.2f%% (at most %.0f%%)" $density [expr {100.0 * $placed_density_limit}]]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio - $aspect_ratio) <= 0.001 * $aspect_ratio}] \
  [format "die %.2f x %.2f um, aspect ratio %.4f (target %.1f)" [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { dict set banks $index $inst }
}
judge [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] "banks 0 to 7 found by master and name"
set site [expr {round($site_width * 1000)}]
set row [expr {round($row_height * 1000)}]
dict for {index inst} $banks {
  set box [$inst getBBox]
  set north [expr {$index < 4}]
  set orient [expr {$north ? "R0" : "MX"}]
  judge [expr {[$inst getOrient] eq $orient}] "bank $index orientation [$inst getOrient] (pins face [expr {$north ? "south" : "north"}], $orient)"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "bank $index fixed ([$inst getPlacementStatus])"
  if {$north} {
    set edge [expr {[$core yMax] - [$box yMax] < $row && [$box yMax] <= [$core yMax]}]
  } else {
    set edge [expr {[$box yMin] == [$core yMin]}]
  }
  judge $edge "bank $index on the [expr {$north ? "north" : "south"}] core edge"
  judge [expr {([$box xMin] - [$core xMin]) % $site == 0 && ([$box yMin] - [$core yMin]) % $row == 0}] \
    "bank $index on the site grid at ([microns [$box xMin]], [microns [$box yMin]])"
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "bank $index inside the core"
}

# rows run west to east 0 1 | 2 3 and 4 5 | 6 7 around the centre gap
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {first second third fourth} {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $first] || ![dict exists $banks $fourth]} continue
  set boxes [lmap index [list $first $second $third $fourth] {[dict get $banks $index] getBBox}]
  set ordered [expr {[[lindex $boxes 0] xMax] <= [[lindex $boxes 1] xMin] && [[lindex $boxes 1] xMax] < $centre \
    && [[lindex $boxes 2] xMin] > $centre && [[lindex $boxes 2] xMax] <= [[lindex $boxes 3] xMin]}]
  judge $ordered "row $first to $fourth ordered west to east with the gap at the centre"
}
set overlaps 0
set indexes [dict keys $banks]
foreach a $indexes {
  foreach b $indexes {
    if {$a >= $b} continue
    set one [[dict get $banks $a] getBBox]
    set two [[dict get $banks $b] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} { incr overlaps }
  }
}
judge [expr {$overlaps == 0}] "no two banks overlap"

# keep-outs around the banks, and the channel within a pair, hold no cell
set keepouts {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set side [expr {round($bank_halo_side * 1000)}]
  set pins [expr {round($bank_halo_pins * 1000)}]
  lassign [expr {$index < 4 ? [list $pins $side] : [list $side $pins]}] low high
  lappend keepouts [list $index [expr {[$box xMin] - $side}] [expr {[$box yMin] - $low}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $high}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout index x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] in the keep-out of bank $index" }
    }
  }
}
judge [expr {$intruders == 0}] "bank keep-outs free of cells ($intruders found)"

# pins by side and layer
set gap_west [$die xMin]
set gap_east [$die xMax]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$box xMax] <= $centre} { set gap_west [expr {max($gap_west, [$box xMax])}] }
  if {[$box xMin] >= $centre} { set gap_east [expr {min($gap_east, [$box xMin])}] }
}
set misplaced 0
set off_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side none
  foreach {patterns label} [list $north_pins north $south_pins south $west_pins west] {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $label } }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        incr off_layer
        puts "      $name on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        north { set ok [expr {[$box yMax] == [$die yMax] && $x > $gap_west && $x < $gap_east}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x > $gap_west && $x < $gap_east}] }
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        default { set ok 0 }
      }
      if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} { puts "      $name at ([microns $x], [microns $y]) is not on its $side side" }
      }
    }
  }
}
judge [expr {$misplaced == 0}] "signal pins on their sides, north and south ones in the centre gap ($misplaced misplaced)"
judge [expr {$off_layer == 0}] "signal pins on [join $pin_layers {, }] ($off_layer off)"

# layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $signal_layer_top] getRoutingLevel]
set high_signal 0
set supply_off 0
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} { incr topmetal2 }
      if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} { incr supply_off }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
    }
  }
}
judge [expr {$high_signal == 0}] "no signal shape above $signal_layer_top ($high_signal found)"
judge [expr {$supply_off == 0}] "supply straps only on [join $supply_layers {, }] ($supply_off off)"
judge [expr {$topmetal2 == 0}] "nothing on TopMetal2 ($topmetal2 shapes)"

puts "$failures checks failed"
if {$failures} { exit 1 }
