source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/eco_names.tcl

# PARASITICS
# The routed wires were extracted by eco_extract.tcl, and each corner is timed with them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_in.spef
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [expr {min($setup, 0.0) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {min($hold, 0.0) * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  return [list $setup $hold]
}

lassign [report_slack "routed"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# REPAIR
# Only misses on the routed database are repaired here. The cells that were there stay where they are,
# and only nets whose pins changed or moved lose their wires and are routed again from their guides.
# Masters that differ only in threshold voltage have the same pin shapes, so a swap between them keeps
# the wires. A net is routed again only where a pin's master shape or place changed.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc footprint {master} {
  set shapes [pin_shapes $master]
  if {![dict exists $::footprints $shapes]} {
    dict set ::footprints $shapes [dict size $::footprints]
  }
  return [dict get $::footprints $shapes]
}
set ::footprints [dict create]

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ROUTER VIOLATIONS
# They are listed and not routed again here. With the wires of the two nets that the route left with
# violations destroyed, the incremental route still ran workers over the whole die and held 33.6 GB at
# 20% of its first iteration, as much as the full route.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $file
  return [lsort -unique $names]
}

set drc_nets [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::info FLW 933 "[llength $drc_nets] nets have router violations: $drc_nets"

# SLEW
# The extracted wires carry more capacitance than the layer values that the repair before routing used,
# so some pins see more than Liberty's 320 ps. The drivers of their nets move to SLVT, which keeps every
# pin shape and wire. The pins are read from the slew report, since the timer gives no list of them, and
# their drivers are found in the database, because the timer's net and pin queries here crashed the stage
# under jemalloc.
proc slew_drivers {report} {
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers [dict create]
  set pins 0
  foreach line $lines {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] || [lindex $line 3] >= 0} {
      continue
    }
    incr pins
    set driver [[[sta::sta_to_db_pin [get_pins [lindex $line 0]]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  return [list $pins [dict keys $drivers]]
}

lassign [slew_drivers $::env(REPORTS_DIR)/5_2_eco_slew_routed.rpt] slew_pins slew_cells
utl::info FLW 937 "[llength $slew_cells] drivers of $slew_pins pins over the slew limit."
set repair [expr {$::env(ECO_REPAIR) && ($setup < 0 || $hold < 0 || $slew_pins > 0)}]

# ECO_REPAIR = 0 keeps the routed database as it is.
set rerouted 0
if {!$::env(ECO_REPAIR)} {
  utl::info FLW 934 "ECO_REPAIR is 0, so the routed database is kept as it is."
} elseif {$repair} {
  set pins_before [net_pins]
  set cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] [$inst getPlacementStatus]]
  }

  # A swap calls the global router back, which needs its routes loaded. Its incremental mode is kept for
  # a hold repair alone, since at its end it takes the wires off every net that a swap touched.
  read_guides $::env(RESULTS_DIR)/route.guide

  set slew_swaps 0
  foreach name $slew_cells {
    set inst [[ord::get_db_block] findInst $name]
    set master [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    if {$master ne [[$inst getMaster] getName] && [[ord::get_db] findMaster $master] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr slew_swaps
    }
  }
  lassign [slew_drivers $::env(REPORTS_DIR)/5_2_eco_slew_swapped.rpt] slew_pins slew_cells
  utl::info FLW 938 "$slew_swaps slew drivers swapped to SLVT, $slew_pins pins over the slew limit remain."

  # Setup is repaired by threshold swaps alone, which keep every pin shape and so every wire. Buffering
  # on the routed database stopped on RSZ-0074, where a net's guides reached 2 of its 6 pins.
  # repair_timing times every net that it touches with estimated parasitics, and its swaps that closed
  # setup in its own session still missed by 114.6 ps with the extracted ones. So the swaps are made here,
  # where the routed parasitics stay in force: each round moves every RVT or LVT cell on a failing path
  # to SLVT, down to a margin that covers the difference from sign-off's timing.
  set setup_margin 10
  set swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1 -corner slow]
    set faster [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
          continue
        }
        set name [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
        if {$name ne [[$inst getMaster] getName] && [[ord::get_db] findMaster $name] ne "NULL"} {
          dict set faster [$inst getName] $name
        }
      }
    }
    if {[dict size $faster] == 0} {
      break
    }
    dict for {inst master} $faster {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
    }
    incr swaps [dict size $faster]
    utl::info FLW 935 [format "Round %d: %d endpoints within the margin, %d cells to SLVT, setup WNS %.1f ps." \
      $round [llength $ends] [dict size $faster] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  utl::info FLW 936 "$swaps cells swapped to SLVT."

  # A hold buffer costs a detailed route of the whole die, and beside the timer's parasitics that needs
  # more memory than the route itself: the stage was killed at 45.8 GB, 20% into its first iteration. With
  # ECO_HOLD_BUFFERS = 0 the hold misses that are left are reported and stand.
  if {!$::env(ECO_HOLD_BUFFERS) && [sta::worst_slack_cmd min] < 0} {
    utl::warn FLW 943 [format "ECO_HOLD_BUFFERS is 0: hold WNS %.1f ps is left as it is." [expr {[sta::worst_slack_cmd min] * 1e12}]]
    report_checks -path_delay min -slack_max 0 -group_path_count 20 -format end
  }
  if {$::env(ECO_HOLD_BUFFERS) && [sta::worst_slack_cmd min] < 0} {
    global_route -start_incremental

    # The cap keeps a hold repair from flooding the routed rows: what it leaves stands as a miss.
    repair_timing -hold -hold_margin 0 -max_buffer_percent 3 -verbose

    # New cells are legalized around the cells that stayed.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]} {
        continue
      }
      lassign [dict get $cells_before $name] shapes status
      if {$shapes == [footprint [$inst getMaster]] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }

    dict for {name terms} [net_pins] {
      if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
        continue
      }
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }

  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr rerouted
    }
  }
  utl::info FLW 932 "$rerouted nets have no wires and are routed again."
  # The router can stop on a pin of an untouched net that it finds no access point for (DRT-1231). The
  # wires of every net on that pin's instance are then destroyed as well, and the route runs again.
  set log_file $::env(LOG_DIR)/5_2_eco.log
  set seen {}
  while {$rerouted > 0 && [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1} message]} {
    set channel [open $log_file]
    set log_text [read $channel]
    close $channel
    set stuck {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
      if {$pin ni $seen} {
        lappend stuck $pin
        lappend seen $pin
      }
    }
    if {$stuck eq {} || [llength $seen] > 20} {
      error "detailed route failed: $message"
    }
    foreach pin $stuck {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed on $pin, whose instance is not found"
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
      utl::warn FLW 939 "$pin has no access point: the nets of [$inst getName] are routed again."
    }
  }
}

# Where no wire changed, the routed parasitics still hold and the repair is timed with them.
if {$repair && $rerouted == 0} {
  report_slack "after repair"
}

# The database is written before any extraction, which would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

if {$rerouted > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco_out.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_out.spef
  }
  report_slack "after repair"
}
