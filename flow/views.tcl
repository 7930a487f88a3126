# The timing model is written without the ports' driving cells, because write_timing_model adds the
# clock port's driver to every arc and the top drives the ports with its own cells.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One corner a session, since with both loaded the fast model gets the slow clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
