source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# REPORT_STAGE names another database: after the tree the clocks are propagated, and after global
# routing the wires are estimated from its routes.
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# WORST PATHS BY ENDPOINT GROUP
# Endpoints are grouped by register or macro pin with every index taken out, so that one bus or one
# array of units reads as one target. A clock gate is named after the registers that it clocks. Depth
# counts the cells between the two registers on the group's worst path. The second list leaves out the
# worst list's start points, to show what remains once those paths are cut.
proc path_group {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    set gate [get_cells -of_objects $pin]
    set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set load [lindex [get_pins -of_objects $clock_net -filter "direction == input"] 0]
    set name "gate of [get_full_name [get_cells -of_objects $load]]"
  }
  regsub {\$_[A-Z0-9_]+_(/|$)} $name {\1} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc report_path_groups {path_ends} {
  set groups [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack >= 0} {
      break
    }
    set end_group [path_group [get_property $path_end endpoint]]
    set start_group [path_group [get_property $path_end startpoint]]
    set depth -1
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    if {![dict exists $groups $end_group]} {
      if {[dict size $groups] == 20} {
        continue
      }
      dict set groups $end_group [dict create slack $slack endpoints 0 depth $depth starts {}]
    }
    dict with groups $end_group {
      incr endpoints
      if {$start_group ni $starts} {
        lappend starts $start_group
      }
    }
  }
  set rank 0
  dict for {end_group group} $groups {
    puts [format "%2d %8.1f %5d %3d  %s  <-  %s" [incr rank] [dict get $group slack] [dict get $group endpoints] \
      [dict get $group depth] $end_group [join [lrange [dict get $group starts] 0 3] ", "]]
  }
  return [lsort -unique [concat {*}[lmap group [dict values $groups] {dict get $group starts}]]]
}

set worst_starts [report_path_groups [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]]
set other_registers {}
foreach register [concat [all_registers -edge_triggered] [get_cells -filter "ref_name =~ fakeram*" *]] {
  if {[path_group [lindex [get_pins -of_objects $register -filter "direction == output"] 0]] ni $worst_starts} {
    lappend other_registers $register
  }
}
puts "Without paths from [join $worst_starts {, }]:"
report_path_groups [find_timing_paths -path_delay max -scenes slow -from $other_registers -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]

# AREA
report_design_area
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr buffers
  }
}
puts "buffers $buffers"

# CONGESTION
# A global route of the placed design gives the overflow by layer, as the router will meet it. It takes
# about an hour at this size, so REPORT_CONGESTION=0 leaves it out of a timing-only report.
if {![info exists ::env(REPORT_CONGESTION)] || $::env(REPORT_CONGESTION) != 0} {
  source $::env(FASTROUTE_TCL)
  global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
}
