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
    [expr {min($setup, 0.0)}] [sta::total_negative_slack_cmd max] [expr {min($hold, 0.0)}] \
    [sta::total_negative_slack_cmd min]]
  return [list $setup $hold]
}

lassign [report_slack "routed"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# REPAIR
# Only misses on the routed database are repaired here. The changed nets are routed again from their
# guides, and every other wire stays as it is.
if {$setup < 0 || $hold < 0} {
  read_guides $::env(RESULTS_DIR)/route.guide
  global_route -start_incremental
  # The cap keeps a hold repair from flooding the routed rows: what it leaves stands as a miss.
  repair_timing -hold -hold_margin 0 -max_buffer_percent 3 -verbose
  repair_timing -setup -setup_margin 0 -verbose
  detailed_placement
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
