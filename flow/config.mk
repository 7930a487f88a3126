export DESIGN_NAME = fussen_atu
export DESIGN_NICKNAME = fussen_atu
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/fussen_atu_func.sdc
export SYNTH_HDL_FRONTEND = slang

SRAM_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# CORNERS
# Synthesis maps at the slow corner. Later stages time and repair the slow and the fast corner together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is loaded alone, for the clock slew limit that the specification sets there (ECO stage).
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# SCAN
export POST_SYNTH_TCL = flow/scan_insert.tcl
export SCAN_CHAINS = 8

# FLOORPLAN
# DIE_AREA, CORE_AREA and SOUTH_BAND come from the scanned netlist's area (make outline), and are derived
# again when the design's size changes.
include flow/outline.mk
export FOOTPRINT_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
# The cells need about 44% of the area beside the macros once the tree is built. At a target of 0.62 the
# placer packed the north band's middle and left its ends empty, and global routing overflowed there.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/place_supply.tcl
# The repairs before routing (after placement and after global routing) fix slew to 40% below the limit,
# 192 ps. On the release build's route the extracted slew of the 701 pins over the limit was 1.22 times the
# global route's estimate at the median, 1.33 at the 90th percentile and 1.57 at most (runs/eco_slew_64698e4.rst),
# and the wide nets of the build of commit 9b624b1 came out at 1.47 times the 240 ps of a 25% margin.
export SLEW_MARGIN = 40

# CLOCK TREE
# Our own trunk and tree settings are in the hooks. Timing is repaired in the post hook, once the port
# budgets have been read again against the built tree.
export PRE_CTS_TCL = flow/cts_trunk.tcl
export POST_CTS_TCL = flow/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# ROUTING
# The global router assigns layers by wire resistance, so that long nets go up. Without it the nets that
# cross the macro row missed setup by 265 ps at global route. Timing is repaired again with the global
# route's parasitics, and once more by the ECO stage with extracted ones.
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/global_route.tcl
# The floorplan stores the layer adjustments in the database, so global routing reads the script again.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# ECO
export ECO_REPAIR ?= 1
# Off until the ECO's reroute runs in a session without the timer: hold buffers need a whole-die route.
export ECO_HOLD_BUFFERS ?= 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_layers.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
