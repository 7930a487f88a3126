SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 4
WORK ?= build/orfs
RESULTS = $(WORK)/results/asap7/fussen_atu/base
REPORTS = $(WORK)/reports/asap7/fussen_atu/base
KEYS = $(WORK)/keys

include flow/config.mk

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it is given on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's stage targets must run one after another, also under the parallel jobs of make test.
ORFS = $(MAKE) --no-print-directory --jobs=1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" OPENROAD_EXE=$$(command -v openroad) YOSYS_EXE=$$(command -v yosys)

.PHONY: synth scan outline floorplan pdn global_place place cts global_route detail_route eco final views view_check view_check_bad \
	eco_fix eco_fix_trial release_build signoff_views clock_doc gate report check early picture signoff model test \
	test_bench test_gate test_check test_early clean FORCE

# STAGE KEYS
# A stage runs again when the key of its inputs changes: the content of its scripts and of the previous
# stage's result, and the values of its settings. File dates do not count.
define stage_key
$(KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(KEYS)
	@{ cat $(2) $(3); echo '$(foreach name,$(4),$(name)=$($(name)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_SETTINGS = VERILOG_FILES SYNTH_ARGS ASAP7_USE_VT ADDER_MAP_FILE ABC_AREA CORNER DONT_USE_CELLS
SCAN_SETTINGS = SCAN_CHAINS
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA SOUTH_BAND MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORNERS
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS
RESIZE_SETTINGS = SLEW_MARGIN
CTS_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR ENABLE_RESISTANCE_AWARE SLEW_MARGIN
# Second ECO step: its leaf buffers and their groups (um), slew margin at SS and hold margin before the route (ps),
# and the split of data nets over the margin (loads per buffer)
ECO_FIX ?= 0
ECO_FIX_CLOCKS ?= 1
ECO_FIX_CLOCK_SLEW_PS ?= 57
ECO_FIX_CLOCK_BUFFER ?= BUFx6f_ASAP7_75t_SL
ECO_FIX_SLEW_PS ?= 312
ECO_FIX_HOLD_MARGIN_PS ?= 4
ECO_FIX_GROUP_UM ?= 30
ECO_FIX_SPLIT_LOADS ?= 24
ECO_FIX_SPLIT_BUFFER ?= BUFx6f_ASAP7_75t_SL
ECO_FIX_SETTINGS = ECO_FIX_CLOCKS ECO_FIX_CLOCK_SLEW_PS ECO_FIX_CLOCK_BUFFER ECO_FIX_SLEW_PS ECO_FIX_HOLD_MARGIN_PS \
	ECO_FIX_GROUP_UM ECO_FIX_SPLIT_LOADS ECO_FIX_SPLIT_BUFFER
ECO_FIX_ARGS = $(foreach name,$(ECO_FIX_SETTINGS),$(name)=$($(name)))

$(eval $(call stage_key,synth,$(VERILOG_FILES) flow/synth.tcl $(SDC_FILE),,$(SYNTH_SETTINGS)))
$(eval $(call stage_key,scan,$(RESULTS)/1_2_yosys.v flow/scan_insert.tcl flow/flow_constraints.tcl,,$(SCAN_SETTINGS)))
$(eval $(call stage_key,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/pins.tcl flow/macros.tcl,,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage_key,pdn,$(RESULTS)/2_3_floorplan_tapcell.odb $(RESULTS)/2_1_floorplan.sdc flow/pdn.tcl,,))
$(eval $(call stage_key,global_place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl,,$(PLACE_SETTINGS)))
$(eval $(call stage_key,detail_place,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/place_supply.tcl,,$(RESIZE_SETTINGS)))
$(eval $(call stage_key,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/cts_trunk.tcl flow/cts_balance.tcl flow/cts_report.tcl flow/scan_restitch.tcl flow/flow_constraints.tcl $(SDC_FILE),,$(CTS_SETTINGS)))
$(eval $(call stage_key,global_route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/global_route.tcl,,$(ROUTE_SETTINGS)))
$(eval $(call stage_key,detail_route,$(RESULTS)/5_1_grt.odb,,$(ROUTE_SETTINGS)))
$(eval $(call stage_key,eco,$(RESULTS)/5_2_detail_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_names.tcl,,ECO_REPAIR ECO_HOLD_BUFFERS))
$(eval $(call stage_key,eco_fix,$(RESULTS)/5_2_eco.odb $(REPORTS)/5_2_eco_drc.rpt flow/eco_fix_tt.tcl flow/eco_fix.tcl,,ECO_FIX $(ECO_FIX_SETTINGS)))
$(eval $(call stage_key,final,$(RESULTS)/5_2_route.odb flow/final_layers.tcl,,))

# STAGES
synth: $(RESULTS)/1_2_yosys.v
$(RESULTS)/1_2_yosys.v: $(KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys
	@grep -E "Chip area|cells$$" $(WORK)/reports/asap7/fussen_atu/base/synth_stat.txt | tail -2

# The scan flops replace the flops when the netlist becomes a database (ORFS's 1_synth step).
scan: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(KEYS)/scan.key
	$(ORFS) do-1_synth

# The outline follows from the scanned netlist's area. It is derived again, and committed, when the
# design's size changes, not at every run.
outline: $(RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=flow/outline.tcl RUN_LOG_NAME_STEM=outline

floorplan: $(RESULTS)/2_3_floorplan_tapcell.odb
$(RESULTS)/2_3_floorplan_tapcell.odb: $(KEYS)/floorplan.key
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

pdn: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(KEYS)/pdn.key
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=flow/bumps.tcl RUN_LOG_NAME_STEM=bumps

# The constraints of a stage are written with its database.
$(RESULTS)/1_synth.sdc: $(RESULTS)/1_synth.odb ;
$(RESULTS)/2_1_floorplan.sdc: $(RESULTS)/2_3_floorplan_tapcell.odb ;
$(RESULTS)/2_floorplan.sdc: $(RESULTS)/2_floorplan.odb ;

# The pins are placed with the floorplan, so ORFS's steps without pins and of pin placement are skipped.
global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/global_place.key
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

place: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory gate
$(RESULTS)/3_place.odb: $(KEYS)/detail_place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(ORFS) do-4_1_cts do-4_cts

global_route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(KEYS)/global_route.key
	$(ORFS) do-5_1_grt

# The detailed route is kept as it is, and the ECO stage writes the database that the flow fills.
# The router runs on jemalloc (Debian package libjemalloc2). With glibc's allocator it kept what its
# workers freed and ran out of 47 GB in its first iteration.
# Each quarter of an iteration keeps every worker that it has run until the quarter ends, so the router's
# memory grows with the die's area and hardly with its threads: 17.5 GB at 10% of the first iteration on
# 14 threads and 14.7 GB on 4, and a peak of 47.8 GiB (50.1 GB) on 14. That is more than the 49.5 GB of
# this machine, so the route needs 56 GB of memory and swap together. Where a machine has less, the route
# adds a swap file, which needs root.
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = LD_PRELOAD=$(JEMALLOC)
ROUTER_MEMORY_KB = 58720256
ROUTER_SWAP_FILE ?= /var/cache/fussen_route.swap
detail_route: $(RESULTS)/5_2_detail_route.odb
$(RESULTS)/5_2_detail_route.odb: $(KEYS)/detail_route.key
	@test -r $(JEMALLOC) || { echo "$(JEMALLOC) is missing: install libjemalloc2"; exit 1; }
	@short=$$(awk '/^(MemTotal|SwapTotal):/ {total += $$2} END {print $(ROUTER_MEMORY_KB) - total}' /proc/meminfo); \
	if [ $$short -gt 0 ]; then \
	  echo "the detailed route needs 56 GB of memory and swap: adding $$((short / 1048576 + 1)) GB of swap in $(ROUTER_SWAP_FILE)"; \
	  fallocate -l $$((short / 1048576 + 1))G $(ROUTER_SWAP_FILE) && chmod 600 $(ROUTER_SWAP_FILE) && \
	  mkswap $(ROUTER_SWAP_FILE) > /dev/null && swapon $(ROUTER_SWAP_FILE) || \
	  { echo "no swap could be added (it needs root): the detailed route cannot finish on this machine"; exit 1; }; \
	fi
	$(ROUTER) $(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

# The ECO stage's database is 5_2_eco.odb, with the marker report of its route (empty when it routed nothing).
eco: $(RESULTS)/5_2_eco.odb
$(RESULTS)/5_2_eco.odb: $(KEYS)/eco.key
	@test -r $(JEMALLOC) || { echo "$(JEMALLOC) is missing: install libjemalloc2"; exit 1; }
	rm -f $(REPORTS)/5_2_eco_drc.rpt
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$(ROUTER) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	touch $(REPORTS)/5_2_eco_drc.rpt
	mv $(RESULTS)/5_2_route.odb $@
$(REPORTS)/5_2_eco_drc.rpt: $(RESULTS)/5_2_eco.odb ;

# The second ECO step (flow/eco_fix.tcl) writes the database that the flow fills. The typical corner is timed
# in sessions of its own (flow/eco_fix_tt.tcl), before the step to list the clock nets over the clock slew
# limit, and after it to report them. It is off by default (ECO_FIX = 0 fills the ECO stage's database as it
# is): its run with buffers cut at equal counts missed hold (runs/eco_fix_buffers_5165c0c.rst), and the
# version that cuts at the widest gap has not finished a run.
eco_fix: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(KEYS)/eco_fix.key
ifeq ($(ECO_FIX),0)
	cp $(RESULTS)/5_2_eco.odb $@
else
	@test -r $(JEMALLOC) || { echo "$(JEMALLOC) is missing: install libjemalloc2"; exit 1; }
	$(ORFS) run RUN_SCRIPT=flow/eco_fix_tt.tcl RUN_LOG_NAME_STEM=5_2_eco_fix_tt_in CORNERS=typ \
		ECO_FIX_ODB=5_2_eco.odb ECO_FIX_SPEF_OUT=$(abspath $(RESULTS))/5_2_fix_in.spef \
		ECO_FIX_LIST=$(abspath $(RESULTS))/5_2_fix_clock.txt ECO_FIX_CLOCK_SLEW_PS=$(ECO_FIX_CLOCK_SLEW_PS)
	$(ROUTER) $(ORFS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_2_eco_fix $(ECO_FIX_ARGS) ECO_FIX_ROUTE=1
	$(ORFS) run RUN_SCRIPT=flow/eco_fix_tt.tcl RUN_LOG_NAME_STEM=5_2_eco_fix_tt_out CORNERS=typ \
		ECO_FIX_ODB=5_2_route.odb ECO_FIX_SPEF=$(abspath $(RESULTS))/5_2_fix_out.spef ECO_FIX_CLOCK_SLEW_PS=$(ECO_FIX_CLOCK_SLEW_PS)
endif

# The second ECO step up to its detailed route, which needs the whole route's memory: its splits, hold repair
# and incremental global route on the ECO stage's database, written to 5_2_fix_trial.odb. ECO_FIX_CLOCKS = 0
# leaves the clock nets alone.
eco_fix_trial:
	$(ORFS) run RUN_SCRIPT=flow/eco_fix_tt.tcl RUN_LOG_NAME_STEM=5_2_eco_fix_tt_in CORNERS=typ \
		ECO_FIX_ODB=5_2_eco.odb ECO_FIX_SPEF_OUT=$(abspath $(RESULTS))/5_2_fix_in.spef \
		ECO_FIX_LIST=$(abspath $(RESULTS))/5_2_fix_clock.txt ECO_FIX_CLOCK_SLEW_PS=$(ECO_FIX_CLOCK_SLEW_PS)
	$(ORFS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_2_eco_fix_trial $(ECO_FIX_ARGS) ECO_FIX_ROUTE=0

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(KEYS)/final.key
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# HAND-OFF VIEWS
# Every view comes from the final database. Each corner's timing model is written in a session of its own
# with only that corner's Liberty loaded (with both loaded, the fast model gets the slow clock-to-output),
# from the functional SDC without its driving cells (write_timing_model counts the clock port's driver into
# every arc), and is then brought to the block's own port timing (flow/views.tcl). ASAP7 has one extraction
# rule set, so each corner's SPEF is the final stage's one extraction under the corner's name.
VIEWS = $(WORK)/views
VIEW_NAMES = fussen_atu.gds fussen_atu.lef fussen_atu_slow.lib fussen_atu_fast.lib fussen_atu.v \
	fussen_atu_slow.spef fussen_atu_fast.spef fussen_atu_func.sdc fussen_atu_shift.sdc
views: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/fussen_atu.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/fussen_atu.v
	cp $(RESULTS)/fussen_atu.lef $(RESULTS)/fussen_atu_slow.lib $(RESULTS)/fussen_atu_fast.lib \
		$(RESULTS)/fussen_atu_slow.spef $(RESULTS)/fussen_atu_fast.spef $(VIEWS)/
	cp constraints/fussen_atu_func.sdc constraints/fussen_atu_shift.sdc $(VIEWS)/
	cd $(VIEWS) && ls -l $(VIEW_NAMES)

# The views against the block's own timing at SS and FF, port group by port group (VIEW PASS or VIEW FAIL),
# after 'make views'. The flat side is one openroad session a corner on the final database, one after the
# other (about 2 minutes and 3 GB each). VIEW_CHECK_FLAGS takes -tolerance PS and -reference DIR.
VIEW_CHECK_FLAGS ?=
view_check:
	checks/view_check.sh -views $(VIEWS) -odb $(RESULTS)/6_final.odb -spef $(RESULTS)/6_final.spef \
		$(VIEW_CHECK_FLAGS) build/checks/view_check.txt

# The deliberately wrong view: the view check must fail on the slow drain group alone. It takes the flat side
# from the last 'make view_check' when that measured the same database.
view_check_bad:
	tests/cases/view_check_shifted_drain.sh -views $(VIEWS) -odb $(RESULTS)/6_final.odb -spef $(RESULTS)/6_final.spef \
		-reference build/checks/view_check.txt.work build/checks/view_check_bad.txt

# The check first, then the wrong view, which takes its flat side.
signoff_views:
	$(MAKE) --no-print-directory view_check
	$(MAKE) --no-print-directory view_check_bad

# doc/clock_report.rst, generated from the clock report of a database (the final one by default). The report's
# verdict against the limits does not stop the document; a report that lacks a corner or a clock does.
CLOCK_DOC_ODB ?= $(RESULTS)/6_final.odb
CLOCK_DOC_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_DOC_JOBS ?= 2
clock_doc:
	checks/clock_report.sh -jobs $(CLOCK_DOC_JOBS) -odb $(CLOCK_DOC_ODB) -spef $(CLOCK_DOC_SPEF) \
		build/checks/clock_report_doc.txt || true
	checks/clock_report_rst.py build/checks/clock_report_doc.txt doc/clock_report.rst

# CHECKS
# Each check reads the placed database, or the one that PLACED_ODB names.
PLACED_ODB ?= 3_place.odb

# The placed design against its constraints in both modes, and its macros and supplies.
gate:
	PLACED_ODB=$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=flow/gate.tcl RUN_LOG_NAME_STEM=gate

# Timing, area and congestion of the placed design, for the run records.
report:
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# The placed design against the floorplan and scan targets.
check:
	PLACED_ODB=$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Sign-off's constraint and tap checks on the placed database.
early:
	signoff run signoff/fussen_atu.toml --early $(RESULTS)/$(PLACED_ODB) --out $(WORK)/signoff/early

# A small picture of the last database, for the README.
picture:
	$(ORFS) run RUN_SCRIPT=flow/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture

# SIGN-OFF AND MODEL
# Placement, the tree stage and the routes repeat exactly only at a fixed thread count, so the release build
# pins the counts that made the recorded database: 14 threads, and 8 for the tree stage.
RELEASE_CORES ?= 14
RELEASE_CTS_CORES ?= 8
release_build:
	$(MAKE) --no-print-directory place NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory cts NUM_CORES=$(RELEASE_CTS_CORES)
	$(MAKE) --no-print-directory final views NUM_CORES=$(RELEASE_CORES)

# The whole sign-off: the release build, then the command and our own checks on the final database, each run
# to its end.
signoff: release_build
	$(MAKE) --no-print-directory --keep-going signoff_command signoff_scan signoff_reset signoff_clock signoff_shares signoff_views

# SIGNOFF_FLAGS takes --record after a change that moves the main figures, and -j.
SIGNOFF_FLAGS ?= -j 8
signoff_command:
	signoff run signoff/fussen_atu.toml $(SIGNOFF_FLAGS) --out build/signoff/fussen_atu

signoff_scan:
	checks/scan_shift.sh $(RESULTS)/6_final.v build/checks/scan_shift

signoff_reset:
	checks/reset_x.sh $(RESULTS)/6_final.v build/checks/reset_x
	checks/reset_x.sh --rtl build/checks/reset_x_rtl

# The clock report is a hand-off view as well as a check.
signoff_clock:
	checks/clock_report.sh -odb $(RESULTS)/6_final.odb -spef $(RESULTS)/6_final.spef build/checks/clock_report.txt

signoff_shares:
	CELL_SHARES_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads 4 checks/cell_shares.tcl

model:
	model/murphi/run.sh

# CI runs the bench beside the flow, and the checks of the globally placed database side by side. Every
# check runs to its end, and any failure fails the target.
test:
	$(MAKE) --no-print-directory --keep-going --jobs=4 --output-sync=target test_bench test_gate test_check test_early

test_bench:
	signoff run signoff/fussen_atu.toml --only lock,design,bench,coverage,mutants --out $(WORK)/signoff/ci

test_gate test_check test_early: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(@:test_%=%) PLACED_ODB=3_3_place_gp.odb

clean:
	rm -rf $(WORK)
