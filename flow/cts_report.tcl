# Arrivals of the clk_core tree by kind of sink and by stage, for the tree scripts' logs.
proc report_tree_stages {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set latest_pin ""
  set latest 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set pin "[$inst getName]/clk"
      set kind macros
    } elseif {[string match SDFH* $name]} {
      set pin "[$inst getName]/CLK"
      set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "gated flops" : "free flops"}]
    } elseif {[string match clk_core_tap_* [$inst getName]]} {
      set pin "[$inst getName]/A"
      set kind "tap inputs"
    } else {
      continue
    }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {[lindex [get_property [get_pins $pin] clocks] 0] ne "" && [get_name [lindex [get_property [get_pins $pin] clocks] 0]] ne "clk_core"} {
      continue
    }
    dict lappend groups $kind $arrival
    if {$kind ne "tap inputs" && $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  dict for {group values} $groups {
    set values [lsort -real $values]
    puts [format "tree: %-11s %6d pins, arrival %6.1f to %6.1f ps" $group [llength $values] [lindex $values 0] [lindex $values end]]
  }
  if {$latest_pin ne ""} {
    puts "tree: latest sink $latest_pin, its clock path from the sink up:"
    report_clock_path $latest_pin
  }
}

# The arrival and slew at each pin of a sink's clock path, from the sink up to the port.
proc pin_line {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set net [$term getNet]
  lassign [$term getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "tree:   %-56s (%5.1f, %5.1f) %7.1f ps  slew %6.1f  net %s, %d pins" [get_full_name $pin] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise] [$net getName] [llength [$net getITerms]]]
}

proc report_clock_path {pin_name} {
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    puts [pin_line $term]
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    puts [pin_line $driver]
    set inst [$driver getInst]
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      set term [$inst findITerm CLK]
    }
  }
}
