source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [dbu $site_width]
set row [dbu $row_height]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + round($steps) * $step}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 201 "no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 202 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set spacing [dbu $bank_spacing]

# pairs flush with the west and east core edges leave the centre gap between them
set west_first [$core xMin]
set west_second [snap [expr {$west_first + $width + $spacing}] [$core xMin] $site up]
set east_second [snap [expr {[$core xMax] - $width}] [$core xMin] $site down]
set east_first [snap [expr {$east_second - $spacing - $width}] [$core xMin] $site down]
set columns [list $west_first $west_second $east_first $east_second]

# north row faces its pins south, south row is mirrored to face them north
set north_y [snap [expr {[$core yMax] - $height}] [$core yMin] $row down]
set south_y [$core yMin]

dict for {index inst} $banks {
  set column [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    $inst setOrient R0
    $inst setLocation $column $north_y
  } else {
    $inst setOrient MX
    $inst setLocation $column $south_y
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d %-40s %s (%.2f, %.2f)" $index [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# legal placement
set illegal 0
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "bank $index leaves the core"
    incr illegal
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    puts "bank $index is off the site grid"
    incr illegal
  }
  dict for {other neighbour} $banks {
    if {$other <= $index} continue
    set next [$neighbour getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "banks $index and $other overlap"
      incr illegal
    }
  }
}
if {$illegal} { utl::error FLW 203 "$illegal bank placement faults" }

# keep-outs
# the pin side gets a wider halo for pin access, and the blockages also cover the
# channel between the two banks of a pair, so no cell lands there
set side [dbu $bank_halo_side]
set pins [dbu $bank_halo_pins]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index < 4} {
    set low $pins
    set high $side
  } else {
    set low $side
    set high $pins
  }
  set x1 [expr {max([$box xMin] - $side, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $low, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $side, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $high, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
cut_rows -halo_width_x $bank_halo_side -halo_width_y $bank_halo_pins

save_stage 3_macros
