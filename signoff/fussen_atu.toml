include = ["signoff/fussen_atu.limits.toml", "signoff/fussen_atu_bumps.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/asap7/fussen_atu/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/fussen_atu/base/6_final.odb"
gds = "build/orfs/results/asap7/fussen_atu/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fussen_atu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fussen_atu_shift.sdc"]

# PORTS
# In functional mode the scan ports carry no function. They keep the accelerator ports' budget on their
# own clock, so that the chain ends stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement; the RTL ties scan_out low"
