source $::env(SCRIPTS_DIR)/util.tcl

set view_corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
if {[llength $view_corner] != 1 || $view_corner ni {slow fast}} {
  utl::error FLW 960 "views.tcl writes one corner a session, slow or fast; CORNERS is {$view_corner}."
}
foreach name {6_final.odb 6_final.spef} {
  if {![file readable $results/$name]} {
    utl::error FLW 961 "$results/$name cannot be read: the views come from the final database."
  }
}

# CONSTRAINTS
# The model is written from the functional mode's SDC without its driving cells and port delays.
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps on ASAP7), and the top
# drives the ports with its own cells, whose delays it computes from the model's pin capacitances. The
# port delays play no part in the model (write_timing_model sets its own), and this script sets them to 0
# below to measure the ports.
set sdc_file $results/${design}_views_func.sdc
set sdc_in [open constraints/fussen_atu_func.sdc]
set sdc_out [open $sdc_file w]
puts $sdc_out "# Written by flow/views.tcl from constraints/fussen_atu_func.sdc, without set_driving_cell,"
puts $sdc_out "# set_input_delay and set_output_delay."
array set dropped {set_driving_cell 0 set_input_delay 0 set_output_delay 0}
foreach line [split [read $sdc_in] "\n"] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[all_clocks\]$} $line -> kind value]} {
    set uncertainty($kind) $value
  }
  if {[info exists dropped($command)]} {
    incr dropped($command)
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {[array size uncertainty] != 2} {
  utl::error FLW 981 "constraints/fussen_atu_func.sdc sets no setup and hold uncertainty on all clocks."
}
foreach command [array names dropped] {
  if {$dropped($command) == 0} {
    utl::error FLW 962 "constraints/fussen_atu_func.sdc has no $command line to leave out: check the script against it."
  }
}
utl::info FLW 963 "$sdc_file: $dropped(set_driving_cell) set_driving_cell, $dropped(set_input_delay) set_input_delay and $dropped(set_output_delay) set_output_delay lines left out."

# DESIGN
# read_liberty.tcl reads only this corner's files, since CORNERS names one corner. It unsets the
# variable corner, hence view_corner here.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
# The SDC comes before the parasitics, so that its output loads are timed with them.
read_sdc $sdc_file
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
# The model's arcs are referred to the block's clock pins, so the clocks' source latency is left out.
set_clock_latency -source 0 [all_clocks]

# PORT TIMING OF THE FLAT BLOCK
# write_timing_model leaves out the SDC's derates (OpenSTA sets them aside while it builds the model) and
# the wire from an output's driver to the pin. Measured against the flat block, the first pass's model asked
# 11 to 52 ps less setup and less hold of the inputs at SS than the block does, and gave outputs up to 85 ps
# early before derating (scan_out[6], a long wire). The model is therefore brought to the block's own port
# timing:
# - setup and hold of each input are the block's, derated as in the SDC, since the top derates no check;
# - each output's clock-to-output tables are moved so that at the SDC's 10 fF they give the block's
#   un-derated arrival, and the top derates them like any cell's (5% early and late, as the block's SDC).
# Times count from the clock's edge at the block's clock pin: every data port gets a delay of 0 on its clock.
proc port_clock {port} {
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
set no_arcs {clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en VDD VSS}
set inputs {}
set outputs {}
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  if {$port in $no_arcs} {
    continue
  }
  set clock [port_clock $port]
  if {$clock eq ""} {
    utl::error FLW 975 "Port $port has no clock in views.tcl's table."
  }
  if {[get_property $port_object direction] eq "input"} {
    set_input_delay 0 -clock $clock $port_object
    lappend inputs [list $port $port_object $clock]
  } else {
    set_output_delay 0 -clock $clock $port_object
    lappend outputs [list $port $port_object $clock]
  }
}
foreach clock_object [all_clocks] {
  set period([get_name $clock_object]) [get_property $clock_object period]
}

# The worst slack of the paths through the port with this edge at it, in ps, or "" for none.
proc worst_slack {port_object property} {
  set slack [get_property $port_object $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# The latest arrival of this edge at an output, in ps, from the path that ends there.
proc latest_arrival {to_option port_object} {
  set latest ""
  foreach path_end [find_timing_paths $to_option $port_object -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Setup is the time before the clock edge at the pin at which the input must be stable, T - u - slack;
# hold the time after it, -u - slack, with u the SDC's uncertainty, which the top sets for itself. With the
# derates left out, these gave write_timing_model's own setup and hold within 0.01 ps on the first pass at SS.
set setup_margin $uncertainty(setup)
set hold_margin $uncertainty(hold)
set ports_file [open $results/${design}_$view_corner.ports w]
puts $ports_file "# Written by flow/views.tcl: the flat block's port timing at $view_corner, in ps from the clock's edge at the pin."
puts $ports_file "# input: setup rise, setup fall, hold rise, hold fall (derated); output: clock-to-output rise, fall (un-derated, at 10 fF)"
foreach entry $inputs {
  lassign $entry port port_object clock
  set figures {}
  foreach property {slack_max_rise slack_max_fall} {
    set slack [worst_slack $port_object $property]
    lappend figures [expr {$slack eq "" ? "none" : $period($clock) - $setup_margin - $slack}]
  }
  foreach property {slack_min_rise slack_min_fall} {
    set slack [worst_slack $port_object $property]
    lappend figures [expr {$slack eq "" ? "none" : -$hold_margin - $slack}]
  }
  set flat($port) $figures
  puts $ports_file "input $port $clock [join $figures]"
}
# Outputs are measured without the derates, which the top puts on the model's arcs as on any cell's. This
# gives the block's own derated arrival back only while every cell on the path has the 5% derate: no output
# path may start at an SRAM, which the SDC derates more (none does on the first pass, and the view check
# would show one).
unset_timing_derate
foreach entry $outputs {
  lassign $entry port port_object clock
  set figures {}
  foreach to_option {-rise_to -fall_to} {
    set arrival [latest_arrival $to_option $port_object]
    lappend figures [expr {$arrival eq "" ? "none" : $arrival}]
  }
  set flat($port) $figures
  puts $ports_file "output $port $clock [join $figures]"
}
close $ports_file

# TIMING MODEL
# Written after the measurement: measured after write_timing_model in the same session, the outputs came out
# up to 35 ps earlier than in a fresh session, so the model's run leaves some state behind. It sets the port
# delays and derates aside while it works, so those set above play no part in the model; after the
# correction below, its tables equalled those of a model written first, within 0.001 ps.
set lib_file $results/${design}_$view_corner.lib
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $lib_file

# BRINGING THE MODEL TO THE BLOCK
# The model is read line by line in write_timing_model's layout: a pin, its capacitance, its timing groups
# with related_pin and timing_type, and in each a table with index_1 and values.
proc interpolate {index values load} {
  set count [llength $index]
  if {$count != [llength $values] || $count < 2} {
    error "a table of [llength $values] values over [llength $index] loads"
  }
  set low 0
  while {$low < $count - 2 && $load > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc number_list {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

set load 10.0
set handle [open $lib_file]
set lines [split [read $handle] "\n"]
close $handle
set patched {}
set shifts {}
set pin ""
set timing_type ""
set related ""
set table ""
set index {}
set capacitance 0.0
array set done {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set timing_type ""
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);$} $line -> value] && $pin ne ""} {
    set capacitance $value
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set timing_type ""
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> timing_type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> text]} {
    set index [number_list $text]
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text] && [info exists flat($pin)]} {
    set values [number_list $text]
    set figures $flat($pin)
    set new ""
    if {$timing_type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      if {$related ne [port_clock $pin]} {
        utl::error FLW 976 "$lib_file: $pin has a $timing_type arc on $related, its clock is [port_clock $pin]."
      }
      set position [expr {($timing_type eq "hold_rising" ? 2 : 0) + ($table eq "fall_constraint" ? 1 : 0)}]
      set figure [lindex $figures $position]
      if {$figure eq "none" || [llength $values] != 1} {
        utl::error FLW 977 "$lib_file: $pin $timing_type $table has [llength $values] values, the block gives $figure."
      }
      set new [format "%.5f" $figure]
      set done($pin,$timing_type,$table) 1
    } elseif {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set figure [lindex $figures [expr {$table eq "cell_fall" ? 1 : 0}]]
      if {$figure eq "none" || [llength $index] < 2} {
        utl::error FLW 978 "$lib_file: $pin $table over [llength $index] loads, the block gives $figure."
      }
      # The top adds the model's pin capacitance to its own load, so the model is met at 10 fF and that.
      set shift [expr {$figure - [interpolate $index $values [expr {$load + $capacitance}]]}]
      set new [join [lmap value $values {format "%.5f" [expr {$value + $shift}]}] ","]
      set done($pin,$timing_type,$table) 1
      lappend shifts $shift
    }
    if {$new ne ""} {
      set line "${indent}values(\"$new\");"
    }
  }
  lappend patched $line
}
# Every measured edge of every port must have found its arc in the model.
foreach entry $inputs {
  lassign $entry port port_object clock
  foreach {position timing_type table} {0 setup_rising rise_constraint 1 setup_rising fall_constraint 2 hold_rising rise_constraint 3 hold_rising fall_constraint} {
    if {[lindex $flat($port) $position] ne "none" && ![info exists done($port,$timing_type,$table)]} {
      utl::error FLW 979 "$lib_file: the block times $port ($timing_type $table), the model has no such arc."
    }
  }
}
foreach entry $outputs {
  lassign $entry port port_object clock
  foreach {position table} {0 cell_rise 1 cell_fall} {
    if {[lindex $flat($port) $position] ne "none" && ![info exists done($port,rising_edge,$table)]} {
      utl::error FLW 979 "$lib_file: the block times $port ($table), the model has no such arc."
    }
  }
}
set handle [open $lib_file w]
puts -nonewline $handle [join $patched "\n"]
close $handle
utl::info FLW 980 [format "%s: %d setup and hold values taken from the block; %d clock-to-output tables moved by %.1f to %.1f ps." \
  $lib_file [llength [array names done *_rising,*]] [llength $shifts] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]

# write_timing_model gives VDD and VSS as signal inputs and the area of the cells inside. The model is
# finished here: the supplies become pg_pins on the corner's voltage, as in the LEF, so that the top's netlist
# and tools take them for supplies, and the area is the block's footprint, which is what the top places.
proc finish_model {lib_file voltage footprint} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    # The pin as write_timing_model gives it: a direction, a capacitance and nothing else.
    set head "\n    pin(\"$net\") \{\n"
    set first [string first $head $text]
    set last [string first "\n    \}\n" $text $first]
    set body [string range $text [expr {$first + [string length $head]}] $last]
    if {$first < 0 || ![regexp {^\s*direction : input;\s*capacitance : [0-9.]+;\s*$} $body]} {
      utl::error FLW 972 "$lib_file: $net is not the plain input pin that the script expects."
    }
    set text [string replace $text $first [expr {$last + 6}] \
      "\n    pg_pin($net) \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}\n"]
    set template [string first "\n  lu_table_template" $text]
    if {$template < 0} {
      utl::error FLW 971 "$lib_file: no lu_table_template to put the voltage map before."
    }
    set text [string replace $text $template $template "\n  voltage_map ($net, $level);\n"]
  }
  if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $footprint;\n" text]} {
    utl::error FLW 973 "$lib_file: no cell area to replace."
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}
set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set footprint [format %.3f [expr {[$die dx] / $micron * [$die dy] / $micron}]]
set lib_voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+)} [read [set handle [open $lib_file]]]] 1]
close $handle
if {![string is double -strict $lib_voltage]} {
  utl::error FLW 974 "$lib_file states no nom_voltage."
}
finish_model $lib_file $lib_voltage $footprint
utl::info FLW 964 "Wrote $lib_file ($lib_voltage V, area $footprint um2, VDD and VSS as pg_pins)."

# PARASITICS
# ASAP7 has one extraction rule set (rcx_patterns.rules, one model), and the final stage extracted
# 6_final.spef from 6_final.odb with it. Each corner's SPEF is that extraction under the corner's name.
file copy -force $results/6_final.spef $results/${design}_$view_corner.spef
utl::info FLW 965 "Wrote $results/${design}_$view_corner.spef, the kit's one extraction of 6_final.odb."

# ABSTRACT
proc write_abstract {lef_file} {
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The chip feeds the block through its M9 straps under the bumps, so VDD and VSS must be pins on M9 with
  # every M9 strap of the database. Pins that write_abstract_lef leaves out are added from the special wires.
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set lef_in [open $lef_file]
  set lef_text [read $lef_in]
  close $lef_in
  set added {}
  foreach {net_name use} {VDD POWER VSS GROUND} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $micron}] \
            [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
      }
    }
    if {![llength $straps]} {
      utl::error FLW 966 "The database has no M9 strap of $net_name."
    }
    set pin_body ""
    regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $lef_text -> pin_body
    set pin_m9 [regexp -all {RECT} [lindex [regexp -inline {LAYER M9 ;[^L]*} $pin_body] 0]]
    if {$pin_m9 >= [llength $straps]} {
      utl::info FLW 967 "$net_name: write_abstract_lef gave $pin_m9 M9 shapes for the database's [llength $straps] straps."
      continue
    }
    # The pin is missing or short of straps: write it whole from the database.
    set pin "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n[join $straps "\n"]\n    END\n  END $net_name\n"
    if {$pin_body ne ""} {
      regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $lef_text "\n$pin" lef_text
    } elseif {![regsub "\n  OBS\n" $lef_text "\n$pin  OBS\n" lef_text]} {
      utl::error FLW 968 "$lef_file has no OBS section to put the $net_name pin before."
    }
    lappend added "$net_name ([llength $straps] M9 straps, write_abstract_lef gave $pin_m9)"
  }
  if {[llength $added]} {
    set lef_out [open $lef_file w]
    puts -nonewline $lef_out $lef_text
    close $lef_out
    utl::info FLW 969 "$lef_file: supply pins written from the database: [join $added {, }]."
  }
  utl::info FLW 970 "Wrote $lef_file."
}
# One abstract serves both corners, so only the slow session writes it.
if {$view_corner eq "slow"} {
  write_abstract $results/$design.lef
}
