source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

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
# A global route of the placed design gives the overflow by layer, as the router will meet it.
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
