source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

set top limpet_wdm
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }

# a constraint that matches nothing only warns in the timer, so any warning stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {$warnings} { utl::error FLW 101 "$sdc gave $warnings timer warnings" }
}

# check_setup only warns, so any finding stops the flow
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set findings [regexp -all -line {^Warning: There (is|are) [0-9]+ .*$} $log]
  if {$findings} { utl::error FLW 103 "check_setup reported $findings kinds of finding" }
}

proc setup_timing {} {
  global dont_use
  set_dont_use $dont_use
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  read_constraints $::env(FUNC_SDC)
}

# metal1 carries the rails and cell pins, signals route above it up to metal5
proc open_stage {name} {
  read_db $::build/$name.odb
  setup_timing
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { utl::error FLW 102 "$open supply pins are not on a supply net" }
}

proc microns {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
