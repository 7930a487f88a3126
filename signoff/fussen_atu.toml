include = ["signoff/fussen_atu.limits.toml", "signoff/fussen_atu_bumps.toml"]
design = "design.json"
# At 134,000 cells the layout checks need more than their stock time.
patience = 3

# The flow's work folder, and the database that the layout checks read. Before routing, -D stage=3_place
# gives the placed database to the checks that need no wires (crossings, structure).
[vars]
work = "build/orfs"
stage = "6_final"

[files]
synth = "$work/results/asap7/fussen_atu/base/1_2_yosys.v"
odb = "$work/results/asap7/fussen_atu/base/$stage.odb"
gds = "$work/results/asap7/fussen_atu/base/6_final.gds"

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

# CROSSINGS
# clk_core and clk_fab are asynchronous. Level signals cross through two-flop synchronizers, and the words
# of a register access are held still while the handshake carries them across.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.fab_request", "u_cdc_handshake.fab_recovering", "u_cdc_handshake.fab_reset_request", "u_cdc_handshake.fab_reset_acknowledge"]
to = ["u_cdc_handshake.u_sync_core.stage_first"]
reason = "the access request and the fabric side's reset handshake are levels, taken into clk_core by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.core_acknowledge", "u_cdc_handshake.core_recovering", "u_cdc_handshake.core_reset_request", "u_cdc_handshake.core_reset_acknowledge"]
to = ["u_cdc_handshake.u_sync_fab.stage_first"]
reason = "the access acknowledge and the core side's reset handshake are levels, taken into clk_fab by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.error_interrupt"]
to = ["u_interrupt_sync.stage_first"]
reason = "the error interrupt is a level, taken into clk_fab by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_reset_sync.u_sync.data_out"]
to = ["u_fab_reset_core_sync.stage_first"]
reason = "the fabric domain's synchronized reset is a level, taken into clk_core by a two-flop synchronizer so that the walker sees both resets low together"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and reaches only the first stage of its own synchronizer, since test_mode holds the scan bypass off"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.fab_held_write", "u_cdc_handshake.fab_held_word", "u_cdc_handshake.fab_held_wdata"]
to = ["u_cdc_handshake.reg_write", "u_cdc_handshake.reg_word", "u_cdc_handshake.reg_wdata"]
reason = "the fabric side holds the access from its start until the acknowledge returns, and the core side captures it on core_start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.core_held_error", "u_cdc_handshake.core_held_rdata"]
to = ["u_cdc_handshake.access_error", "u_cdc_handshake.access_rdata"]
reason = "the core side holds the result from reg_done until the request falls, and the fabric side captures it on its completion, which follows the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fab_req_id[3]", "fab_req_id[4]"]
reason = "fab_req_id[4:0] names the walk slot and keeps its width for 8 to 24 slots; at NUM_WALKS = 8 slot numbers stay below 8, so bits 3 and 4 are 0"

# COVERAGE
[[coverage.exclude]]
module = "atu_inval"
text = ["if (init_taken) begin"]
reason = "init_valid is high exactly in BRING_SWEEP and the arbiter grants it before every other source, so init_taken never falls during the initialization sweep"
