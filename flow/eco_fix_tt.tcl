# Clock slew at the typical corner, in a session with only that corner loaded (CORNERS=typ).
# ECO_FIX_ODB names the database. Without ECO_FIX_SPEF its wires are extracted here and written to
# ECO_FIX_SPEF_OUT, since extraction drops the router's patches and so never runs in a session that
# writes a database. ECO_FIX_LIST, when set, receives the clock nets with a pin over the limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FIX_ODB) 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source flow/eco_names.tcl

if {[info exists ::env(ECO_FIX_SPEF)] && $::env(ECO_FIX_SPEF) ne ""} {
  read_spef $::env(ECO_FIX_SPEF)
} else {
  # The timer here did not take the extracted values until they were read back from the SPEF (the worst
  # clock pin read 16.4 ps, and 85.1 ps from the file).
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_FIX_SPEF_OUT)
  read_spef $::env(ECO_FIX_SPEF_OUT)
}

# The specification bounds a clock pin's transition at 60 ps at the typical corner. The nets are taken at
# a tighter limit, so that their split leaves room. (A clock-path limit given to set_max_transition was
# not reported by report_check_types here, so every register clock pin is read.)
set limit_ps $::env(ECO_FIX_CLOCK_SLEW_PS)
set nets [dict create]
set pins 0
set worst 0.0
set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
if {[llength $clock_pins] == 0} {
  error "no register clock pins found"
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew on [get_full_name $pin]: $slew"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit_ps} {
    incr pins
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
      error "clock pin [get_full_name $pin] is not in the database"
    }
    dict set nets [[$db_pin getNet] getName] 1
  }
}
utl::info FLW 940 [format "%d of %d clock pins over %.1f ps at the typical corner on %d nets, worst %.1f ps." \
  $pins [llength $clock_pins] $limit_ps [dict size $nets] $worst]
if {[info exists ::env(ECO_FIX_LIST)] && $::env(ECO_FIX_LIST) ne ""} {
  set file [open $::env(ECO_FIX_LIST) w]
  foreach net [dict keys $nets] {
    puts $file $net
  }
  close $file
}
