source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACED_ODB)
set block [ord::get_db_block]
set failures {}

# Reads a mode's constraints, and counts every warning while they are read, above all a name that
# matches nothing.
proc read_mode {mode} {
  global failures
  set mode_sdc constraints/fussen_atu_$mode.sdc
  utl::teeStringBegin
  read_sdc $mode_sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "$mode_sdc: $line"
    }
  }
}

# FUNCTIONAL MODE
read_mode func
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "constraints/fussen_atu_func.sdc: check_setup reports [llength [split $messages "\n"]] lines"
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

# Global placement leaves the cells off the rows, so their legality is judged from detailed placement on.
if {$::env(PLACED_ODB) ne "3_3_place_gp.odb"} {
  utl::teeStringBegin
  set placement_errors [catch {check_placement -verbose} message]
  set messages [utl::teeStringEnd]
  if {$placement_errors} {
    lappend failures "check_placement: $message"
  }
} else {
  puts "GATE NOTE cells are not legalized in $::env(PLACED_ODB), so check_placement waits for detailed placement"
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
# Off the rows a cell's rails miss the followpins, so before detailed placement the grid is checked
# without the cells, which the loop above has already held to their supply nets.
set grid_options {}
if {$::env(PLACED_ODB) eq "3_3_place_gp.odb"} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# SHIFT MODE
# The shift constraints are read on top of the functional ones, for their warnings alone. In shift,
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so every register behind a gate
# would read as unclocked there.
read_mode shift

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "GATE FAIL $failure"
  }
  utl::error FLW 931 "[llength $failures] gate failures in $::env(PLACED_ODB)."
}
puts "GATE PASS $::env(PLACED_ODB) in func and shift"
