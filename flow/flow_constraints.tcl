# The flow times scan_en as a live input, so that repair buffers its net and fixes hold on every path it
# starts. Sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
