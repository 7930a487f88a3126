proc fail {message} {
  puts "VIEW FAIL $message"
  exit 1
}

foreach name {VIEW_CHECK_SIDE VIEW_CHECK_CORNER VIEW_CHECK_OUTPUT VIEW_CHECK_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(VIEW_CHECK_SIDE)
set check_corner $::env(VIEW_CHECK_CORNER)
set output $::env(VIEW_CHECK_OUTPUT)
set clock_table $::env(VIEW_CHECK_CLOCKS)
if {[llength $clock_table] % 4 || ![llength $clock_table]} {
  fail "VIEW_CHECK_CLOCKS is {$clock_table}, not name, period and two uncertainties per clock"
}

# The clock of each port, as the functional SDC times it: chains 0 to 6 and every core port on clk_core, and
# the AHB port and chain 7 on clk_fab.
proc clock_of {port} {
  if {$port in {scan_in[7] scan_out[7]} || [string match ahb_* $port]} {
    return clk_fab
  }
  foreach pattern {acc* fab_* inv_* scan_in* scan_out*} {
    if {[string match $pattern $port]} {
      return clk_core
    }
  }
  return ""
}
# Ports without data arcs to compare, and why.
set skipped {
  clk_core "clock pin"
  clk_fab "clock pin"
  rst_core_n "asynchronous reset, bounded by set_max_delay without clock latency"
  rst_fab_n "asynchronous reset, bounded by set_max_delay without clock latency"
  test_mode "held at 0 by case analysis in the functional mode"
  scan_en "held at 0 by case analysis in the functional mode"
  VDD "supply"
  VSS "supply"
}

# DESIGN
if {$side eq "flat"} {
  foreach name {VIEW_CHECK_ODB VIEW_CHECK_SPEF VIEW_CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name does not name a readable file"
    }
  }
  set lib_key [string toupper $check_corner]_LIB_FILES
  if {![info exists ::env($lib_key)] || $::env($lib_key) eq ""} {
    fail "no Liberty files for corner $check_corner ($lib_key)"
  }
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  foreach lib_file $::env($lib_key) {
    read_liberty $lib_file
  }
  read_db $::env(VIEW_CHECK_ODB)
  # The SDC comes before the parasitics, so that its set_load is timed with them.
  read_sdc $::env(VIEW_CHECK_SDC)
  read_spef $::env(VIEW_CHECK_SPEF)
  foreach {clock_name period setup_margin hold_margin} $clock_table {
    set found [get_clocks -quiet $clock_name]
    if {$found eq ""} {
      fail "the SDC defines no clock $clock_name"
    }
    if {abs([get_property $found period] - $period) > 0.001} {
      fail "$clock_name has a period of [get_property $found period] ps in the SDC, the check was given $period"
    }
  }
} elseif {$side eq "model"} {
  foreach name {VIEW_CHECK_LIB VIEW_CHECK_WRAPPER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name does not name a readable file"
    }
  }
  read_liberty $::env(VIEW_CHECK_LIB)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design view_top
  # The model is timed as the top would time it with the block's own constraints: the same clocks and
  # uncertainties and the SDC's 10 fF on each output.
  foreach {clock_name period setup_margin hold_margin} $clock_table {
    create_clock -name $clock_name -period $period [get_ports $clock_name]
    set_clock_uncertainty -setup $setup_margin [get_clocks $clock_name]
    set_clock_uncertainty -hold $hold_margin [get_clocks $clock_name]
  }
  set_load 10 [all_outputs]
  # The top derates the model's arcs as the block's SDC derates its cells (5% early and late); the setup and
  # hold arcs, which no derate touches, carry the block's derates already.
  if {![info exists ::env(VIEW_CHECK_DERATES)] || [llength $::env(VIEW_CHECK_DERATES)] != 2} {
    fail "VIEW_CHECK_DERATES does not give the early and the late derate"
  }
  lassign $::env(VIEW_CHECK_DERATES) early_derate late_derate
  set_timing_derate -early $early_derate
  set_timing_derate -late $late_derate
} else {
  fail "VIEW_CHECK_SIDE is $side, not flat or model"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT DELAYS
foreach {clock_name period setup_margin hold_margin} $clock_table {
  set clock_period($clock_name) $period
  set clock_setup($clock_name) $setup_margin
  set clock_hold($clock_name) $hold_margin
}
set measured {}
set skipped_here {}
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  if {[dict exists $skipped $port]} {
    lappend skipped_here $port [dict get $skipped $port]
    continue
  }
  set port_clock [clock_of $port]
  if {$port_clock eq ""} {
    fail "port $port has no clock in the check's table and is not skipped"
  }
  set direction [get_property $port_object direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $port_clock $port_object
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock $port_clock $port_object
  } else {
    fail "port $port is $direction"
  }
  lappend measured [list $port $port_object $direction $port_clock]
}

# MEASUREMENT
proc slack_of {port_object property} {
  set value [get_property $port_object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

set out [open $output w]
puts $out "SIDE $side"
puts $out "CORNER $check_corner"
foreach {clock_name period setup_margin hold_margin} $clock_table {
  puts $out "CLOCK $clock_name $period $setup_margin $hold_margin"
}
foreach {port reason} [lsort -stride 2 $skipped_here] {
  puts $out "SKIP $port $reason"
}
foreach entry [lsort -index 0 $measured] {
  lassign $entry port port_object direction port_clock
  set period $clock_period($port_clock)
  set setup_margin $clock_setup($port_clock)
  set hold_margin $clock_hold($port_clock)
  set figures {}
  if {$direction eq "input"} {
    foreach property {slack_max_rise slack_max_fall} {
      set slack [slack_of $port_object $property]
      lappend figures [figure [expr {$slack eq "" ? "" : $period - $setup_margin - $slack}]]
    }
    foreach property {slack_min_rise slack_min_fall} {
      set slack [slack_of $port_object $property]
      lappend figures [figure [expr {$slack eq "" ? "" : -$hold_margin - $slack}]]
    }
    puts $out "IN $port $port_clock [join $figures]"
  } else {
    foreach property {slack_max_rise slack_max_fall} {
      set slack [slack_of $port_object $property]
      lappend figures [figure [expr {$slack eq "" ? "" : $period - $setup_margin - $slack}]]
    }
    foreach property {slack_min_rise slack_min_fall} {
      set slack [slack_of $port_object $property]
      lappend figures [figure [expr {$slack eq "" ? "" : $slack + $hold_margin}]]
    }
    puts $out "OUT $port $port_clock [join $figures]"
  }
}
puts $out "END [llength $measured]"
close $out
puts "VIEW MEASURED $side $check_corner [llength $measured] ports"
