# the eco's database with the metal fill of its gds as fill objects, so the release database
# holds what its gds holds. extraction passes over fill objects, so sign-off times it as the eco's
# database, and the fill's timing is bounded by eco/fill_timing.tcl.
read_db $::env(FILL_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]]} { utl::error FLW 1301 "$::env(FILL_START) already holds fill" }

set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  dict set layers $name [$tech findLayer $name]
}

# activ and gatpoly have no layer in the technology lef, so their fill is in the gds alone
set shapes $::env(FILL_SHAPES)
set channel [open $shapes]
zlib push gunzip $channel
set count 0
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[llength $line] != 5} { utl::error FLW 1302 "$shapes line $line_number is no fill shape: $line" }
  lassign $line name x1 y1 x2 y2
  if {$name in {Activ GatPoly}} continue
  if {![dict exists $layers $name]} { utl::error FLW 1303 "$shapes line $line_number names no metal layer: $line" }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2
  incr count
}
close $channel
if {!$count} { utl::error FLW 1304 "$shapes holds no metal fill" }
puts "fill: $count metal fill shapes in the database"

write_db $::env(FILL_DIR)/final.odb
write_def $::env(FILL_DIR)/final.def
