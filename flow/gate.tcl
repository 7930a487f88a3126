source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set mode_sdc constraints/fussen_atu_$::env(MODE).sdc
set failures {}

proc report_failures {failures mode_sdc} {
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
      puts "GATE FAIL $failure"
    }
    utl::error FLW 931 "[llength $failures] failures in $mode_sdc."
  }
  puts "GATE PASS $mode_sdc"
}

# CONSTRAINTS
# Every warning while the mode's own constraints are read counts, above all a name that matches nothing.
utl::teeStringBegin
read_sdc $mode_sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "$mode_sdc: $line"
  }
}

# The rest is judged in the functional mode alone. In shift, OpenSTA passes no edge through a clock gate
# whose SE is held at 1, so every register behind a gate would read as unclocked there.
if {$::env(MODE) ne "func"} {
  report_failures $failures $mode_sdc
  exit
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "$mode_sdc: check_setup reports [llength [split $messages "\n"]] lines"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed ([$inst getPlacementStatus])."
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$inst getName] lies outside the die."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]."
    }
  }
  lappend macros $inst
}

utl::teeStringBegin
set placement_errors [catch {check_placement -verbose} message]
set messages [utl::teeStringEnd]
if {$placement_errors} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] is not on a $type net."
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

report_failures $failures $mode_sdc
