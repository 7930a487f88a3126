# The flow times scan_en as a live input, so that repair buffers its net and fixes hold on every path it
# starts. Sign-off holds it constant in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]

# Repair splits every net of more than 64 loads. Each load brings its own pin vias, so the extracted slew of
# the widest nets lies furthest above the placement estimate. On the routed build of commit 9b624b1 it was
# 1.58 times the estimate at the median beyond 64 loads and 1.17 to 1.42 below. Sign-off sets no fanout limit.
set_max_fanout 64 [current_design]
