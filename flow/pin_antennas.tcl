source [file join [file dirname [info script]] kit.tcl]

set build $::env(BUILD_DIR)
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set area_lefs [setting PIN_ANTENNA_LEFS [list $cell_lef $sram_lef]]
set abstract [setting PIN_ANTENNA_ABSTRACT $build/limpet_wdm.abstract.lef]
set output [setting PIN_ANTENNA_OUT $build/views/limpet_wdm.lef]
set report_file [setting PIN_ANTENNA_REPORT $build/pin_antennas.rpt]
file delete -force $output $report_file

# gate and diffusion area of each cell pin, as the kit's abstracts state them. a pin that
# states its gate on two layers (sg13g2_sdfbbp_1/D) counts the larger.
set areas {}
foreach lef $area_lefs {
  set channel [open $lef]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAMODEL {
        if {[lindex $words 1] ne "OXIDE1"} { utl::error FLW 711 "$lef: $macro/$pin has antenna model [lindex $words 1]" }
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set value [lindex $words 1]
        if {![string is double -strict $value]} { utl::error FLW 712 "$lef: unreadable line: $line" }
        if {[dict exists $areas $macro $pin $kind]} {
          set value [expr {max($value, [dict get $areas $macro $pin $kind])}]
        }
        dict set areas $macro $pin $kind $value
      }
    }
  }
  close $channel
}

read_db $build/final.odb
set block [ord::get_db_block]

# each signal port's net inside the block: the gate area of the cell inputs on it, and the
# diffusion of its driver and of any diode
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set gate 0.0
  set diff 0.0
  set cells {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 1} { utl::error FLW 713 "$name shares its net with another port" }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $areas $master $pin]} {
        utl::error FLW 714 "$name: no antenna area for $master/$pin in [join $area_lefs {, }]"
      }
      if {[dict exists $areas $master $pin gate]} { set gate [expr {$gate + [dict get $areas $master $pin gate]}] }
      if {[dict exists $areas $master $pin diff]} { set diff [expr {$diff + [dict get $areas $master $pin diff]}] }
      lappend cells $master/$pin
    }
  }
  # an input that reaches no cell (an unread AXI address or data bit) states a gate area of 0
  if {$direction eq "INPUT" && $gate == 0 && [llength $cells]} {
    utl::error FLW 715 "$name: input reaches [join $cells { }] but no gate"
  }
  if {$direction eq "OUTPUT" && $diff == 0} {
    utl::error FLW 716 "$name: output has no driver diffusion ([join $cells { }])"
  }
  if {$direction ni {INPUT OUTPUT}} { utl::error FLW 717 "$name: direction $direction" }
  dict set ports $name [list $direction $gate $diff [lsort $cells]]
}

# the abstract's pins, with the layer each is drawn on
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
set layers {}
set pin ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$pin ne "" && [lindex $words 0] eq "LAYER"} {
    dict lappend layers $pin [lindex $words 1]
  } elseif {$pin ne "" && $words eq [list END $pin]} {
    set pin ""
  }
}
dict for {name _} $ports {
  if {![dict exists $layers $name]} { utl::error FLW 718 "$name is not a pin of $abstract" }
  if {[llength [lsort -unique [dict get $layers $name]]] != 1} {
    utl::error FLW 719 "$name is drawn on [lsort -unique [dict get $layers $name]], not on one layer"
  }
}

# the areas go right after the pin's use, as in the kit's own abstracts
set target [open $output.new w]
set pin ""
set written 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} { set pin [lindex $words 1] }
  puts $target $line
  if {$pin eq "" || [string trim $line] ne "USE SIGNAL ;"} continue
  if {![dict exists $ports $pin]} { utl::error FLW 720 "$abstract has signal pin $pin, which the database lacks" }
  lassign [dict get $ports $pin] direction gate diff
  set layer [lindex [dict get $layers $pin] 0]
  if {$diff > 0} {
    puts $target [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
  }
  if {$direction eq "INPUT" || $gate > 0} {
    puts $target "    ANTENNAMODEL OXIDE1 ;"
    puts $target [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
  }
  incr written
  set pin ""
}
close $target
if {$written != [dict size $ports]} {
  utl::error FLW 721 "areas written for $written pins, the database has [dict size $ports] signal ports"
}
file rename -force $output.new $output

set report [open $report_file w]
puts $report [format "%-20s %-6s %-7s %9s %9s  %s" pin dir layer gate_um2 diff_um2 cells]
dict for {name port} [lsort -dictionary -stride 2 -index 0 $ports] {
  lassign $port direction gate diff cells
  set counts {}
  foreach cell $cells { dict incr counts $cell }
  set summary [lmap {cell count} $counts { expr {$count > 1 ? "$count x $cell" : $cell} }]
  puts $report [format "%-20s %-6s %-7s %9.4f %9.4f  %s" $name [string tolower $direction] \
    [lindex [dict get $layers $name] 0] $gate $diff [join $summary {, }]]
}
close $report
puts "pin antennas: [dict size $ports] signal pins, written to $output"
