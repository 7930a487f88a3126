# Fussen-ATU, flat block: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                      # synthesized cells may reach 1.5 times this

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5, fakeram7_128x64 = 1.5 }

[timing]
max_delay_ns = 1.25                 # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS
[[timing.port]]
name = ["clk_core", "clk_fab"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["acc*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fab_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_sustained_lookups_per_cycle"
min = 0.9

[[goal]]
figure = "bench_workload_hit_rate_pct"
min = 94.0
max = 96.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_shootdown_latency_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: 1.6:1 at 52% starting utilization gave a die of 321.30 x 202.50 um.
[[goal]]
figure = "die_area_um2"
max = 65100
