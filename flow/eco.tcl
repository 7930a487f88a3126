source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/eco_names.tcl

# PARASITICS
# The routed wires are extracted once and read for each corner, so that each corner is timed with them.
set spef $::env(RESULTS_DIR)/5_2_eco_in.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ROUTER VIOLATIONS
# Nets that the detailed route left with violations lose their wires and are routed again with the repair.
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
set repair [expr {$setup < 0 || $hold < 0}]

# ECO_REPAIR = 0 keeps the routed database as it is, where its misses are the route's to fix and not the
# resizer's. Its router pass reruns the whole design and needs as much memory as the detailed route.
if {!$::env(ECO_REPAIR)} {
  utl::info FLW 934 "ECO_REPAIR is 0, so the routed database is kept as it is."
} elseif {$repair || [llength $drc_nets] > 0} {
  set pins_before [net_pins]
  set cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  read_guides $::env(RESULTS_DIR)/route.guide
  global_route -start_incremental
  if {$repair} {
    # The cap keeps a hold repair from flooding the routed rows: what it leaves stands as a miss.
    repair_timing -hold -hold_margin 0 -max_buffer_percent 3 -verbose
    # Setup is repaired by sizing, threshold swaps and pin swaps only. Buffering on the routed database
    # stopped on RSZ-0074, where a net's guides reached 2 of its 6 pins.
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  }

  # New and resized cells are legalized around the cells that stayed.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] master status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  foreach name $drc_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 932 "$rerouted routed nets lose their wires to the repair."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_slack "after repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
