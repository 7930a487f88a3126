# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only. Their delays and their setup and hold checks are scaled
# from TT as the kit's own cells scale to the corner, with 10% on top. The timer has no derate per corner,
# so a session that loads the slow and the fast corner together takes the envelope of both.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
  set sram_corner $::env(CORNERS)
} else {
  set sram_corner both
}
# early and late delay, setup and hold check
set sram_derates {
  slow {0.90 1.65 1.93 1.87}
  typical {0.90 1.10 1.10 1.10}
  typ {0.90 1.10 1.10 1.10}
  fast {0.63 1.10 1.16 1.27}
  both {0.63 1.65 1.93 1.87}
}
lassign [dict get $sram_derates $sram_corner] sram_early sram_late sram_setup sram_hold
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_delay -late $sram_late $sram_cells
# A setup check takes the late check derate and a hold check the early one.
set_timing_derate -cell_check -late $sram_setup $sram_cells
set_timing_derate -cell_check -early $sram_hold $sram_cells

# TEST MODE
# Functional mode: no scan shift and no reset bypass.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fab]

# ACCELERATOR PORTS
set north_inputs [get_ports -filter "direction == input" acc*]
set north_outputs [get_ports -filter "direction == output" acc*]
set_input_delay {*}$core_arrival -max 500 $north_inputs
set_input_delay {*}$core_arrival -min 0 $north_inputs
set_output_delay {*}$core_arrival -max 500 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs

# FABRIC READ AND INVALIDATION PORTS
set south_inputs [get_ports -filter "direction == input" {fab_* inv_*}]
set south_outputs [get_ports -filter "direction == output" {fab_* inv_*}]
set_input_delay {*}$core_arrival -max 625 $south_inputs
set_input_delay {*}$core_arrival -min 0 $south_inputs
set_output_delay {*}$core_arrival -max 625 $south_outputs
set_output_delay {*}$core_arrival -min 0 $south_outputs

# AHB PORTS
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fab. In this mode the ports carry no function, so
# they get the accelerator ports' budget on their own clock.
set_input_delay {*}$core_arrival -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_arrival -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_arrival -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both reset pins are asserted asynchronously and reach only their two-flop synchronizers. The bound keeps
# the pin-to-synchronizer wire within one core period.
set_input_delay {*}$core_arrival 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_arrival 0 [get_ports rst_fab_n]
# The bound replaces the clocked check of the delay above.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# Hold has no meaning for an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_fab are asynchronous. Every crossing is a two-flop synchronizer or data that the
# handshake holds stable while it crosses, so the path is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The same bound from the fabric side: the acknowledge synchronizer and the held read data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Asynchronous clocks: hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Asynchronous clocks: hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
