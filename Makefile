# ---------------------------------------------------------------------------
# Makefile   Builds of the sparse engine and its tile
# ---------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

include tools/tools.mk

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold voltages the tile may use. SLVT is added only where timing
# needs it, and then held to a quarter of the cells.
TILE_VT      ?= RVT LVT

vt_tag        = $(patsubst %VT,%,$(1))
cell_libs     = $(foreach vt,$(TILE_VT), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The macros have one typical view, used at every corner.
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef
LIBS_SS       = $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_FF       = $(call cell_libs,FF) $(MACRO_LIBS)
LIBS_TT       = $(call cell_libs,TT) $(MACRO_LIBS)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF        = $(foreach vt,$(TILE_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Pin-access bars of the platform, and every flop without a scan twin of the
# same drive.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*_* DFFASRHQN*_* SDF*_* DHL*_* DLL*_*

NUM_CORES    ?= 8

export FLOW_HOME PLATFORM_DIR TECH_LEF DONT_USE_CELLS NUM_CORES

# ---------------------------------------------------------------------------
# Tile sources and build folder
# ---------------------------------------------------------------------------
TILE_RTL_DIR ?= rtl
TILE_RTL      = $(TILE_RTL_DIR)/engine_pkg.sv \
                $(sort $(filter-out %/engine_pkg.sv,$(wildcard $(TILE_RTL_DIR)/*.sv)))
TILE_SDC      := constraints/sparse_tile_func.sdc
TILE_SDC_SHIFT := constraints/sparse_tile_shift.sdc
TILE_FLOW     := flow/sparse_tile
TILE_BUILD    := build/sparse_tile
TILE_REPORTS  := $(TILE_BUILD)/reports
TILE_LOGS     := $(TILE_BUILD)/logs
TILE_VIEWS    := $(TILE_BUILD)/views

# Core utilization of standard cells and macros together, in percent.
TILE_UTILIZATION ?= 54

# Settings that a stage's result depends on besides its files.
TILE_SETTINGS = $(TILE_VT) | $(DONT_USE_CELLS) | $(TILE_UTILIZATION)

# Routed layout.
TILE_GDS     := $(TILE_BUILD)/final.gds

# Abstract views for the top level.
TILE_LEF     := $(TILE_VIEWS)/sparse_tile.lef
TILE_LIB_SS  := $(TILE_VIEWS)/sparse_tile_ss.lib
TILE_LIB_FF  := $(TILE_VIEWS)/sparse_tile_ff.lib
TILE_LIB_TT  := $(TILE_VIEWS)/sparse_tile_tt.lib

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: image-routed-tile synth-tile floorplan-tile global-place-tile place-tile route-tile gds-tile views-tile \
        signoff-tile equiv-tile clean-tile

synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
global-place-tile: $(TILE_BUILD)/global_place.odb
place-tile: $(TILE_BUILD)/detail_place.odb \
            $(foreach stage,global_place detail_place,$(foreach mode,func shift,$(TILE_REPORTS)/timing_$(stage)_$(mode).rpt))
route-tile: $(TILE_BUILD)/final.odb $(TILE_REPORTS)/congestion.png
gds-tile: $(TILE_GDS)
views-tile: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TILE_LIB_TT)
equiv-tile: $(TILE_BUILD)/equiv/passed

clean-tile:
	rm -rf $(TILE_BUILD)

$(TILE_BUILD) $(TILE_REPORTS) $(TILE_LOGS) $(TILE_VIEWS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------------
# A stage runs again when the content of its inputs or its settings change,
# not their dates: the sum beside each result is rewritten only when it
# differs, and the result depends on the sum.
define refresh_sum
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(TILE_SETTINGS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Environment of every layout stage.
tile_stage_env = DESIGN_NAME=sparse_tile \
                 SC_LEF="$(SC_LEF)" MACRO_LEFS="$(MACRO_LEFS)" LIB_FILES="$(LIBS_SS)" \
                 SDC_FILE=$(TILE_SDC) REPORTS_DIR=$(TILE_REPORTS) \
                 CORE_UTILIZATION=$(TILE_UTILIZATION) FLOW_COMMON=flow/common

# ---------------------------------------------------------------------------
# 1 Synthesis
# ---------------------------------------------------------------------------
$(TILE_BUILD)/synth.sum: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE | $(TILE_BUILD)
	$(call refresh_sum,$(LIBS_SS))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.sum | $(TILE_REPORTS) $(TILE_LOGS)
	rm -rf $(TILE_BUILD)/stages
	SYNTH_TOP=sparse_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_CELL_LEFS="$(SC_LEF) $(MACRO_LEFS)" \
	SYNTH_OUT=$(TILE_BUILD) SYNTH_THREADS=$(NUM_CORES) \
	$(call run_synthesis,$(TILE_LOGS)/synth.log)
	grep -h -E '^ +[0-9]+ +[0-9.]+ +cells' $(TILE_REPORTS)/synth_cells.rpt | head -1
	test -s $@

# ---------------------------------------------------------------------------
# 2 to 8 Layout stages
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before, runs its own script and
# writes its own database.
FLOW_COMMON_FILES := flow/common/checks.tcl flow/common/load.tcl

# $(call tile_stage,RESULT,SCRIPT,INPUT,EXTRA_INPUTS,EXTRA_OUTPUTS)
define tile_stage
$(TILE_BUILD)/$(1).sum: $(3) $(TILE_FLOW)/$(2).tcl $(FLOW_COMMON_FILES) $(TILE_SDC) $(4) FORCE | $(TILE_BUILD)
	$$(call refresh_sum,$(LIBS_SS))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).sum | $(TILE_REPORTS) $(TILE_LOGS)
	rm -f $$@ $(5)
	$(tile_stage_env) STAGE_IN=$(3) STAGE_OUT=$$@ RESULTS_DIR=$(TILE_BUILD) \
	$$(call run_layout,$(TILE_FLOW)/$(2).tcl,$(TILE_LOGS)/$(1).log)
	test -s $$@
endef

$(eval $(call tile_stage,floorplan,floorplan,$(TILE_BUILD)/synth.v,$(TILE_FLOW)/grid.tcl,))
$(eval $(call tile_stage,tapcell,tapcell,$(TILE_BUILD)/floorplan.odb,,))
$(eval $(call tile_stage,pdn,pdn,$(TILE_BUILD)/tapcell.odb,$(TILE_FLOW)/grid.tcl,))
$(eval $(call tile_stage,scan,scan_swap,$(TILE_BUILD)/pdn.odb,,))
$(eval $(call tile_stage,global_place,global_place,$(TILE_BUILD)/scan.odb,,$(TILE_BUILD)/global_place.def $(TILE_BUILD)/global_place.v))
$(eval $(call tile_stage,stitched,scan_stitch,$(TILE_BUILD)/global_place.odb,,$(TILE_BUILD)/stitched.def $(TILE_BUILD)/stitched.v))
$(eval $(call tile_stage,detail_place,detail_place,$(TILE_BUILD)/stitched.odb,,$(TILE_BUILD)/detail_place.def))

# ---------------------------------------------------------------------------
# 9 Timing at SS in both modes
# ---------------------------------------------------------------------------
tile_mode_sdc = $(if $(filter shift,$(1)),$(TILE_SDC_SHIFT),$(TILE_SDC))

define tile_timing
$(TILE_REPORTS)/timing_$(1)_$(2).sum: $(TILE_BUILD)/$(1).odb $(TILE_FLOW)/report_timing.tcl $(FLOW_COMMON_FILES) $(call tile_mode_sdc,$(2)) FORCE | $(TILE_REPORTS)
	$$(call refresh_sum,$(LIBS_SS))

$(TILE_REPORTS)/timing_$(1)_$(2).rpt: $(TILE_REPORTS)/timing_$(1)_$(2).sum | $(TILE_LOGS)
	$(tile_stage_env) SDC_FILE=$(call tile_mode_sdc,$(2)) STAGE_IN=$(TILE_BUILD)/$(1).odb \
	TIMING_MODE=$(2) TIMING_REPORT=$$@ \
	$$(call run_layout,$(TILE_FLOW)/report_timing.tcl,$(TILE_LOGS)/timing_$(1)_$(2).log)
	grep -E '^(worst slack|wns|tns)' $$@
endef

$(foreach stage,global_place detail_place,$(foreach mode,func shift,$(eval $(call tile_timing,$(stage),$(mode)))))

# ---------------------------------------------------------------------------
# 10 to 15 Clock tree and routing
# ---------------------------------------------------------------------------
# From the clock tree on, a stage is timed at SS for setup and FF for hold in
# one session, and every stage after the tree reads the SDC with the tree in
# place.
TILE_CORNER_FILES := $(TILE_FLOW)/load_corners.tcl $(LAYOUT_SETTINGS_FILES)

# $(call tile_route_stage,RESULT,SCRIPT,INPUT,EXTRA_INPUTS,EXTRA_ENV,EXTRA_OUTPUTS)
define tile_route_stage
$(TILE_BUILD)/$(1).sum: $(3) $(TILE_FLOW)/$(2).tcl $(TILE_CORNER_FILES) $(FLOW_COMMON_FILES) $(TILE_SDC) $(4) FORCE | $(TILE_BUILD)
	$$(call refresh_sum,$(LIBS_SS) $(LIBS_FF) $(5))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).sum | $(TILE_REPORTS) $(TILE_LOGS)
	rm -f $$@ $(6)
	$(tile_stage_env) LIB_FILES_FF="$(LIBS_FF)" $(5) STAGE_IN=$(3) STAGE_OUT=$$@ RESULTS_DIR=$(TILE_BUILD) \
	$$(call run_layout,$(TILE_FLOW)/$(2).tcl,$(TILE_LOGS)/$(1).log)
	test -s $$@
endef

TILE_LAYERS := $(TILE_FLOW)/routing_layers.tcl
tree_built  := CLOCK_TREE_BUILT=1

SCAN_REORDER := flow/common/scan_reorder.tcl
CLOCK_RULES  := flow/common/clock_rules.tcl
HOLD_CELLS   := flow/common/hold_cells.tcl
$(eval $(call tile_route_stage,cts,cts,$(TILE_BUILD)/detail_place.odb,$(SCAN_REORDER) $(CLOCK_RULES),,))
$(eval $(call tile_route_stage,repair,repair,$(TILE_BUILD)/cts.odb,$(HOLD_CELLS),$(tree_built),$(TILE_BUILD)/repair.def))
$(eval $(call tile_route_stage,global_route,global_route,$(TILE_BUILD)/repair.odb,$(TILE_LAYERS) $(HOLD_CELLS),$(tree_built),$(TILE_BUILD)/global_route.guide))
$(eval $(call tile_route_stage,detail_route,detail_route,$(TILE_BUILD)/global_route.odb,$(TILE_LAYERS),$(tree_built),))
$(eval $(call tile_route_stage,eco,eco,$(TILE_BUILD)/detail_route.odb,$(TILE_LAYERS),$(tree_built),))
$(eval $(call tile_route_stage,fill,fill,$(TILE_BUILD)/eco.odb,,$(tree_built),))
$(eval $(call tile_route_stage,final,final,$(TILE_BUILD)/fill.odb,,$(tree_built),$(addprefix $(TILE_BUILD)/final.,def v spef)))

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb
	test -s $@

# The congestion map is drawn by the open router from the repaired placement,
# with the layers and track reserve of the global route stage.
TILE_IMAGE_EXE ?= openroad
PYTHON_EXE     ?= python3

# Picture of the routed tile, without grid and fillers.
image-routed-tile: $(TILE_REPORTS)/final.png
$(TILE_REPORTS)/final.png: $(TILE_BUILD)/final.def $(TILE_FLOW)/image_routed.tcl | $(TILE_LOGS)
	TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEFS="$(MACRO_LEFS)" IMAGE_DEF=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen $(TILE_IMAGE_EXE) -no_splash -exit $(TILE_FLOW)/image_routed.tcl \
	    > $(TILE_LOGS)/image_routed.log 2>&1 || { tail -20 $(TILE_LOGS)/image_routed.log; exit 1; }
	test -s $@

$(TILE_REPORTS)/congestion.png: $(TILE_BUILD)/repair.def $(TILE_FLOW)/congestion.tcl $(TILE_LAYERS) flow/common/heatmap_png.py | $(TILE_LOGS)
	$(tile_stage_env) MAP_DEF=$< MAP_CSV=$(TILE_REPORTS)/congestion.csv QT_QPA_PLATFORM=offscreen \
	$(TILE_IMAGE_EXE) -no_splash -gui -exit $(TILE_FLOW)/congestion.tcl > $(TILE_LOGS)/congestion.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/congestion.log; exit 1; }
	$(PYTHON_EXE) flow/common/heatmap_png.py --csv $(TILE_REPORTS)/congestion.csv --png $@

$(TILE_BUILD)/repair.def: $(TILE_BUILD)/repair.odb
	test -s $@

# ---------------------------------------------------------------------------
# 16 GDS
# ---------------------------------------------------------------------------
# The cells' layouts are merged into the routed DEF with the platform's layer
# map. The platform ships no layout of the weight macros, so they stay black
# boxes, drawn by their LEF pins in sign-off.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS        = $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
MERGE_GDS    := flow/common/merge_gds.py

$(TILE_GDS): $(TILE_BUILD)/final.def $(MERGE_GDS) | $(TILE_LOGS)
	rm -f $@
	$(PYTHON_EXE) $(MERGE_GDS) --def $< --top sparse_tile --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(SC_GDS) \
	    --black-box 'fakeram.*' --out $@ > $(TILE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/gds.log; exit 1; }
	tail -2 $(TILE_LOGS)/gds.log
	test -s $@

# ---------------------------------------------------------------------------
# Abstract views
# ---------------------------------------------------------------------------
# The views are written from the functional SDC without its driving cells,
# which would otherwise be counted into every arc of the model.
$(TILE_VIEWS)/abstract.sdc: $(TILE_SDC) | $(TILE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

# One session a corner, so that no corner's delays leak into another's view.
# The views are taken from the routed database and its extracted parasitics.
define tile_view
$(TILE_VIEWS)/sparse_tile_$(1).sum: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_VIEWS)/abstract.sdc $(TILE_FLOW)/abstract.tcl $(FLOW_COMMON_FILES) FORCE | $(TILE_VIEWS)
	$$(call refresh_sum,$(LIBS_$(2)))

$(TILE_VIEWS)/sparse_tile_$(1).lib: $(TILE_VIEWS)/sparse_tile_$(1).sum | $(TILE_LOGS)
	$(tile_stage_env) LIB_FILES="$(LIBS_$(2))" SDC_FILE=$(TILE_VIEWS)/abstract.sdc \
	STAGE_IN=$(TILE_BUILD)/final.odb VIEW_SPEF=$(TILE_BUILD)/final.spef VIEW_CORNER=$(1) VIEW_LIB=$$@ \
	$(if $(filter ss,$(1)),VIEW_LEF=$(TILE_LEF)) \
	$$(call run_layout,$(TILE_FLOW)/abstract.tcl,$(TILE_LOGS)/abstract_$(1).log)
	test -s $$@
endef

$(eval $(call tile_view,ss,SS))
$(eval $(call tile_view,ff,FF))
$(eval $(call tile_view,tt,TT))

$(TILE_LEF): $(TILE_LIB_SS)
	test -s $@

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# A whole run takes twenty minutes or more and empties its own folder,
# build/signoff/sparse_tile, first. Run one at a time on a machine. The
# verdict is the last line of the run; SIGNOFF_ARGS can narrow it, for
# example to --only slack,electrical,clocks.
signoff-tile: signoff/sparse_tile.toml $(TILE_BUILD)/synth.v $(TILE_BUILD)/final.def $(TILE_GDS)
	signoff run signoff/sparse_tile.toml $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist
# ---------------------------------------------------------------------------
# The last netlist of the CI flow, with the scan chains stitched and the scan
# outputs taken off, against the RTL with scan_en held low.
$(TILE_BUILD)/equiv.v: $(TILE_BUILD)/stitched.odb $(TILE_FLOW)/equiv_netlist.tcl | $(TILE_LOGS)
	$(tile_stage_env) STAGE_IN=$< EQUIV_NETLIST=$@ \
	$(call run_layout,$(TILE_FLOW)/equiv_netlist.tcl,$(TILE_LOGS)/equiv_netlist.log)

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/equiv.v $(TILE_BUILD)/synth.v $(TILE_RTL) $(EQUIV_JOB)
	rm -f $@
	$(call run_equivalence,$(realpath $(TILE_BUILD))/equiv,$(TILE_BUILD)/equiv.v,sparse_tile,$(TILE_RTL),$(LIBS_SS),$(TILE_BUILD)/stages)
	touch $@

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
# Read last, so that its rules see the tile's views above.
-include flow/sparse_engine/engine.mk

# ---------------------------------------------------------------------------
# Release 1.1 ECO
# ---------------------------------------------------------------------------
include eco/ident.mk

# ---------------------------------------------------------------------------
# Scan shift and reset checks
# ---------------------------------------------------------------------------
include tools/sim.mk

.PHONY: scan-shift-tile scan-shift-engine reset-xcheck reset-xcheck-ident scan-shift-cases reset-xcheck-cases

CHECK_BUILD   := build/checks
CHECK_CASES   := build/check_cases
MACRO_MODELS  := $(addprefix --model ,tb/models/macro_access_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv)
SCAN_SHIFT    := signoff/checks/scan_shift/scan_shift.py
RESET_XCHECK  := signoff/checks/reset_xcheck/reset_xcheck.py
WRITE_NETLIST := signoff/checks/scan_shift/write_netlist.tcl

# The routed stage is shifted once it exists. An empty SCAN_SIMULATOR
# builds the scan harness with Verilator instead.
SCAN_TILE_STAGE   ?= $(if $(wildcard $(TILE_BUILD)/final.odb),final,detail_place)
SCAN_ENGINE_STAGE ?= $(if $(wildcard $(ENGINE_BUILD)/final.odb),final,detail_place)
SCAN_SIMULATOR    ?= $(scan_shift_sim)

SCAN_TILE_NETLIST   = $(CHECK_BUILD)/sparse_tile_$(SCAN_TILE_STAGE).v
SCAN_ENGINE_NETLIST = $(CHECK_BUILD)/sparse_engine_$(SCAN_ENGINE_STAGE).v
SCAN_ENGINE_WORK    = $(CHECK_BUILD)/scan_shift_engine

$(CHECK_BUILD):
	mkdir -p $@

$(CHECK_BUILD)/sparse_tile_%.v: $(TILE_BUILD)/%.odb $(WRITE_NETLIST) | $(CHECK_BUILD)
	STAGE_IN=$< NETLIST_OUT=$@ \
	$(call run_layout,$(WRITE_NETLIST),$(CHECK_BUILD)/sparse_tile_$*_netlist.log)

$(CHECK_BUILD)/sparse_engine_%.v: $(ENGINE_BUILD)/%.odb $(WRITE_NETLIST) | $(CHECK_BUILD)
	STAGE_IN=$< NETLIST_OUT=$@ \
	$(call run_layout,$(WRITE_NETLIST),$(CHECK_BUILD)/sparse_engine_$*_netlist.log)

$(CHECK_BUILD)/sparse_engine_ident_%.v: $(IDENT_BUILD)/%.odb $(WRITE_NETLIST) | $(CHECK_BUILD)
	STAGE_IN=$< NETLIST_OUT=$@ \
	$(call run_layout,$(WRITE_NETLIST),$(CHECK_BUILD)/sparse_engine_ident_$*_netlist.log)

scan-shift-tile: $(SCAN_TILE_NETLIST)
	python3 $(SCAN_SHIFT) --top sparse_tile --netlist $(SCAN_TILE_NETLIST) $(MACRO_MODELS) \
	    --simulator "$(SCAN_SIMULATOR)" --work $(CHECK_BUILD)/scan_shift_tile

# The top instantiates the tile as a black box, so the tile's netlist of the
# same stage goes into each of its four instances. The top's scan enable
# register stays off the chains by design.
scan-shift-engine: $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)
	python3 $(SCAN_SHIFT) --top sparse_engine --netlist $(SCAN_ENGINE_NETLIST) \
	    --netlist $(SCAN_TILE_NETLIST) $(MACRO_MODELS) --off-chain 'scan_enable_q*' \
	    --simulator "$(SCAN_SIMULATOR)" --work $(SCAN_ENGINE_WORK)

# RTL and synthesized netlists of both levels. Every run is made, and the
# target fails when any of them fails.
reset-xcheck: $(TILE_BUILD)/synth.v $(ENGINE_BUILD)/synth.v
	status=0; \
	python3 $(RESET_XCHECK) --top sparse_tile --rtl $(TILE_RTL) $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_tile_rtl || status=1; \
	python3 $(RESET_XCHECK) --top sparse_engine --rtl $(TILE_RTL) $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_engine_rtl || status=1; \
	python3 $(RESET_XCHECK) --top sparse_tile --netlist $(TILE_BUILD)/synth.v $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_tile_synth || status=1; \
	python3 $(RESET_XCHECK) --top sparse_engine --netlist $(ENGINE_BUILD)/synth.v \
	    --netlist $(TILE_BUILD)/synth.v $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_engine_synth || status=1; \
	exit $$status

# The patched RTL and its synthesis, for release 1.1.
reset-xcheck-ident: $(IDENT_BUILD)/synth.v $(TILE_BUILD)/synth.v
	status=0; \
	python3 $(RESET_XCHECK) --top sparse_engine --rtl $(patsubst $(TILE_RTL_DIR)/%,$(IDENT_BUILD)/rtl/%,$(TILE_RTL)) \
	    $(MACRO_MODELS) --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_engine_ident_rtl || status=1; \
	python3 $(RESET_XCHECK) --top sparse_engine --netlist $(IDENT_BUILD)/synth.v \
	    --netlist $(TILE_BUILD)/synth.v $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_BUILD)/reset_engine_ident_synth || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs of the scan and reset checks
# ---------------------------------------------------------------------------
# $(call expect_failure,NAME,COMMAND): the check must fail on its bad input.
define expect_failure
	if $(2) > $(CHECK_CASES)/$(1).log 2>&1; then \
	    echo "WRONG  $(1): the check passed"; cat $(CHECK_CASES)/$(1).log; exit 1; \
	else \
	    echo "ok     $(1): failed as expected  ($$(tail -n 1 $(CHECK_CASES)/$(1).log | cut -c1-140))"; \
	fi
endef

SCAN_DEFECTS := cut swap enable

scan-shift-cases: $(SCAN_TILE_NETLIST)
	mkdir -p $(CHECK_CASES)
	for defect in $(SCAN_DEFECTS); do \
	    python3 tests/cases/checks/break_scan.py --netlist $(SCAN_TILE_NETLIST) --top sparse_tile \
	        --defect $$defect --out $(CHECK_CASES)/scan_$$defect/sparse_tile.v || exit 1; \
	    $(call expect_failure,scan_$$defect,python3 $(SCAN_SHIFT) --top sparse_tile \
	        --netlist $(CHECK_CASES)/scan_$$defect/sparse_tile.v $(MACRO_MODELS) \
	        --simulator "$(SCAN_SIMULATOR)" --work $(CHECK_CASES)/scan_$$defect/work); \
	done

reset-xcheck-cases:
	mkdir -p $(CHECK_CASES)
	python3 tests/cases/checks/drop_reset.py --rtl $(TILE_RTL_DIR) --out $(CHECK_CASES)/reset_lost/rtl
	$(call expect_failure,reset_lost,python3 $(RESET_XCHECK) --top sparse_engine \
	    --rtl $(CHECK_CASES)/reset_lost/rtl/engine_pkg.sv \
	    $$(ls $(CHECK_CASES)/reset_lost/rtl/*.sv | grep -v /engine_pkg.sv) $(MACRO_MODELS) \
	    --simulator "$(reset_xcheck_sim)" --work $(CHECK_CASES)/reset_lost/work)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Every session runs on the layouts as they stand. No rule of either level
# is called from here, so that a flat run never starts a layout stage.
.PHONY: flat-timing flat-top flat-timing-cases

FLAT_BUILD        := build/flat_timing
FLAT_TIMING       := signoff/checks/flat_timing.tcl
FLAT_ESTIMATE     := signoff/checks/flat_top_estimate.tcl
FLAT_SUMMARY      := signoff/checks/flat_timing_report.py
FLAT_SESSIONS     := func_SS func_FF shift_SS shift_FF
FLAT_SHARES       := --tile-sdc func=$(TILE_SDC) --tile-sdc shift=$(TILE_SDC_SHIFT)
SIGNOFF_TILE_SPEF := build/signoff/sparse_tile/parasitics

# Drivers with loads that may lack parasitics, for the few buffers that an
# unrouted top holds off its placement.
FLAT_UNANNOTATED_LIMIT ?= 20

# The tile's parasitics come from the sign-off extraction of the corner while
# it is newer than the routed tile, and from the flow's own otherwise.
flat_tile_spef = $(or $(shell test $(SIGNOFF_TILE_SPEF)/$(1).spef -nt $(TILE_BUILD)/final.def 2>/dev/null \
                   && echo $(SIGNOFF_TILE_SPEF)/$(1).spef),$(TILE_BUILD)/final.spef)

# The routed top once it exists. Until then the placed top is given its
# clock tree and repair by the top's own stage scripts, run in this folder,
# and its parasitics are estimated from placement.
FLAT_TOP_STAGE ?= $(if $(wildcard $(ENGINE_BUILD)/final.spef),routed,placed)
FLAT_TOP       := $(FLAT_BUILD)/top

ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_NETLIST = $(ENGINE_BUILD)/final.v
FLAT_TOP_SPEF    = $(ENGINE_BUILD)/final.spef
else
FLAT_TOP_NETLIST = $(FLAT_TOP)/sparse_engine.v
FLAT_TOP_SPEF    = $(FLAT_TOP)/sparse_engine.spef
endif

flat_top_env = $(engine_route_env) REPORTS_DIR=$(FLAT_TOP)/reports RESULTS_DIR=$(FLAT_TOP)

flat-top:
ifeq ($(FLAT_TOP_STAGE),placed)
	rm -rf $(FLAT_TOP)
	mkdir -p $(FLAT_TOP)/reports
	$(flat_top_env) STAGE_IN=$(ENGINE_BUILD)/detail_place.odb STAGE_OUT=$(FLAT_TOP)/cts.odb \
	$(call run_layout,$(ENGINE_FLOW)/cts.tcl,$(FLAT_TOP)/cts.log)
	$(flat_top_env) $(tree_built) STAGE_IN=$(FLAT_TOP)/cts.odb STAGE_OUT=$(FLAT_TOP)/repair.odb \
	$(call run_layout,$(ENGINE_FLOW)/repair.tcl,$(FLAT_TOP)/repair.log)
	LIB_FILES="$(ENGINE_LIBS_SS)" PLATFORM_DIR=$(PLATFORM_DIR) ROUTING_LAYERS=$(ENGINE_LAYERS) \
	STAGE_IN=$(FLAT_TOP)/repair.odb TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	$(call run_layout,$(FLAT_ESTIMATE),$(FLAT_TOP)/estimate.log)
endif
	test -s $(FLAT_TOP_NETLIST)
	test -s $(FLAT_TOP_SPEF)

# $(call flat_session,MODE,CORNER,SDC): one corner a session.
define flat_session
$(FLAT_BUILD)/$(1)_$(2).rpt: flat-top
	mkdir -p $(FLAT_BUILD)
	rm -f $$@ $(FLAT_BUILD)/$(1)_$(2).tsv
	FLOW_COMMON=flow/common LIB_FILES="$(LIBS_$(2))" FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	TILE_NETLIST=$(TILE_BUILD)/final.v TILE_SPEF=$(call flat_tile_spef,$(2)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SDC_FILE=$(3) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_REPORT=$$@.new FLAT_TABLE=$(FLAT_BUILD)/$(1)_$(2).tsv \
	$$(call run_layout,$(FLAT_TIMING),$(FLAT_BUILD)/$(1)_$(2).log)
	mv $$@.new $$@
	grep -h -E '^(unannotated|flat timing)' $(FLAT_BUILD)/$(1)_$(2).log
endef

$(eval $(call flat_session,func,SS,$(ENGINE_SDC)))
$(eval $(call flat_session,func,FF,$(ENGINE_SDC)))
$(eval $(call flat_session,shift,SS,constraints/sparse_engine_shift.sdc))
$(eval $(call flat_session,shift,FF,constraints/sparse_engine_shift.sdc))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session).rpt)
	@echo "top $(FLAT_TOP_STAGE): $(FLAT_TOP_NETLIST), $(FLAT_TOP_SPEF)"
	@echo "tile: $(TILE_BUILD)/final.v, $(call flat_tile_spef,SS) (SS), $(call flat_tile_spef,FF) (FF)"
	$(PYTHON_EXE) $(FLAT_SUMMARY) $(FLAT_BUILD) $(FLAT_SHARES) | tee $(FLAT_BUILD)/summary.rpt

# ---------------------------------------------------------------------------
# Bad inputs of the flat timing
# ---------------------------------------------------------------------------
# A tile read with the top's parasitics, and a tile netlist that lost one
# cell of its logic. Each session must stop.
FLAT_CASES := $(CHECK_CASES)/flat_timing

flat_case_env = FLOW_COMMON=flow/common LIB_FILES="$(LIBS_SS)" FLAT_MODE=func FLAT_CORNER=SS \
                TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SDC_FILE=$(ENGINE_SDC) \
                FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
                FLAT_REPORT=$(FLAT_CASES)/report.rpt FLAT_TABLE=$(FLAT_CASES)/table.tsv

flat-timing-cases:
	test -s $(FLAT_TOP_NETLIST)
	mkdir -p $(FLAT_CASES)
	awk '/^ +(AO|OA)[0-9]+x[0-9]+_ASAP7_75t_[RL] / && ++found == 100 { skip = 1 } \
	     skip { if (/\);$$/) skip = 0; next } { print }' $(TILE_BUILD)/final.v > $(FLAT_CASES)/sparse_tile_cut.v
	$(call expect_failure,flat_wrong_spef,( $(flat_case_env) \
	    TILE_NETLIST=$(TILE_BUILD)/final.v TILE_SPEF=$(FLAT_TOP_SPEF) \
	    $(call run_layout,$(FLAT_TIMING),$(FLAT_CASES)/wrong_spef.log) ))
	$(call expect_failure,flat_cut_cell,( $(flat_case_env) \
	    TILE_NETLIST=$(FLAT_CASES)/sparse_tile_cut.v TILE_SPEF=$(TILE_BUILD)/final.spef \
	    $(call run_layout,$(FLAT_TIMING),$(FLAT_CASES)/cut_cell.log) ))

# ---------------------------------------------------------------------------
# Crosstalk reading
# ---------------------------------------------------------------------------
# Plain timing and timing with switching neighbours on the same parasitics,
# for the tile, the engine with IDENT and both flat, in every mode and
# corner. Each session runs on the layouts as they stand. Point
# CROSSTALK_BUILD_ROOT at the build folder of a release, and CROSSTALK_OUT
# at a folder of its own, to read that release.
.PHONY: crosstalk crosstalk-sessions crosstalk-cases

CROSSTALK_BUILD_ROOT ?= build
CROSSTALK_OUT        ?= $(CROSSTALK_BUILD_ROOT)/crosstalk
CROSSTALK_SCRIPT     := signoff/checks/crosstalk.tcl
CROSSTALK_GEOMETRY   := signoff/checks/crosstalk_over_tiles.tcl
CROSSTALK_SUMMARY    := signoff/checks/crosstalk_report.py
CROSSTALK_TERMS      := tools/crosstalk_terms.tcl
CROSSTALK_SESSIONS   := $(foreach level,tile engine flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))

# Three sessions side by side, four threads each.
CROSSTALK_JOBS  ?= 3
CROSSTALK_CORES ?= 4

# Endpoint rows kept, worst endpoints traced stage by stage, the largest
# difference in ps allowed between the quiet and the plain reading, and
# drivers with loads that may lack parasitics.
CROSSTALK_ROW_LIMIT         ?= 1000
CROSSTALK_PATH_COUNT        ?= 200
CROSSTALK_QUIET_TOLERANCE   ?= 0.05
CROSSTALK_UNANNOTATED_LIMIT ?= 20

crosstalk_tile_db     = $(CROSSTALK_BUILD_ROOT)/sparse_tile/final.odb
crosstalk_ident_db    = $(CROSSTALK_BUILD_ROOT)/sparse_engine_ident/final.odb
crosstalk_tile_spef   = $(CROSSTALK_BUILD_ROOT)/signoff/sparse_tile/parasitics/$(1).spef
crosstalk_ident_spef  = $(CROSSTALK_BUILD_ROOT)/signoff/sparse_engine-ident/parasitics/$(1).spef
crosstalk_tile_view   = $(CROSSTALK_BUILD_ROOT)/sparse_tile/views/sparse_tile_$(if $(filter SS,$(1)),ss,ff).lib
crosstalk_sdc         = constraints/sparse_$(if $(filter tile,$(1)),tile,engine)_$(2).sdc

# Inputs of each level: $(call crosstalk_inputs_LEVEL,CORNER)
crosstalk_inputs_tile   = LIB_FILES="$(LIBS_$(1))" DB_FILE=$(crosstalk_tile_db) \
                          SPEF_FILE=$(call crosstalk_tile_spef,$(1))
crosstalk_inputs_engine = LIB_FILES="$(LIBS_$(1)) $(call crosstalk_tile_view,$(1))" DB_FILE=$(crosstalk_ident_db) \
                          SPEF_FILE=$(call crosstalk_ident_spef,$(1)) OVER_TILE_NETS=$(CROSSTALK_OUT)/over_tiles.txt
crosstalk_inputs_flat   = LIB_FILES="$(LIBS_$(1))" \
                          TILE_NETLIST=$(CROSSTALK_BUILD_ROOT)/sparse_tile/final.v TILE_SPEF=$(call crosstalk_tile_spef,$(1)) \
                          TOP_NETLIST=$(CROSSTALK_BUILD_ROOT)/sparse_engine_ident/final.v \
                          TOP_SPEF=$(CROSSTALK_BUILD_ROOT)/sparse_engine_ident/final.spef \
                          OVER_TILE_NETS=$(CROSSTALK_OUT)/over_tiles.txt

# Layout files of each level: $(call crosstalk_files_LEVEL,CORNER)
crosstalk_files_tile   = $(crosstalk_tile_db) $(call crosstalk_tile_spef,$(1))
crosstalk_files_engine = $(crosstalk_ident_db) $(call crosstalk_ident_spef,$(1)) $(call crosstalk_tile_view,$(1)) \
                         $(CROSSTALK_OUT)/over_tiles.txt
crosstalk_files_flat   = $(CROSSTALK_BUILD_ROOT)/sparse_tile/final.v $(call crosstalk_tile_spef,$(1)) \
                         $(CROSSTALK_BUILD_ROOT)/sparse_engine_ident/final.v \
                         $(CROSSTALK_BUILD_ROOT)/sparse_engine_ident/final.spef $(CROSSTALK_OUT)/over_tiles.txt

crosstalk_env = FLOW_COMMON=flow/common CROSSTALK_TERMS=$(CROSSTALK_TERMS) \
                CROSSTALK_ROW_LIMIT=$(CROSSTALK_ROW_LIMIT) CROSSTALK_PATH_COUNT=$(CROSSTALK_PATH_COUNT) \
                CROSSTALK_QUIET_TOLERANCE=$(CROSSTALK_QUIET_TOLERANCE) \
                CROSSTALK_UNANNOTATED_LIMIT=$(CROSSTALK_UNANNOTATED_LIMIT)

# Top nets whose routed wires cross a tile, for the engine and flat classes
$(CROSSTALK_OUT)/over_tiles.txt: $(CROSSTALK_GEOMETRY) $(crosstalk_ident_db)
	mkdir -p $(CROSSTALK_OUT)
	TOP_DB=$(crosstalk_ident_db) OVER_TILE_NETS=$@.new \
	$(call run_layout,$(CROSSTALK_GEOMETRY),$(CROSSTALK_OUT)/over_tiles.log)
	mv $@.new $@

# $(call crosstalk_session,LEVEL,MODE,CORNER)
# A session whose reading fails still leaves its table, which holds the
# verdict. A session that stops before the table is written leaves none,
# and the summary fails on the missing table.
define crosstalk_session
$(CROSSTALK_OUT)/$(1)_$(2)_$(3).tsv: $(CROSSTALK_SCRIPT) $(CROSSTALK_TERMS) $(call crosstalk_sdc,$(1),$(2)) \
    $(call crosstalk_files_$(1),$(3))
	mkdir -p $(CROSSTALK_OUT)
	rm -f $$@ $(CROSSTALK_OUT)/$(1)_$(2)_$(3).rpt
	( $(crosstalk_env) $(call crosstalk_inputs_$(1),$(3)) \
	  CROSSTALK_LEVEL=$(1) CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) SDC_FILE=$(call crosstalk_sdc,$(1),$(2)) \
	  CROSSTALK_REPORT=$(CROSSTALK_OUT)/$(1)_$(2)_$(3).rpt CROSSTALK_TABLE=$$@ \
	  $$(call run_layout,$(CROSSTALK_SCRIPT),$(CROSSTALK_OUT)/$(1)_$(2)_$(3).log) ) > /dev/null || true
	grep -h -E '^(plain|crosstalk) ' $(CROSSTALK_OUT)/$(1)_$(2)_$(3).log || tail -3 $(CROSSTALK_OUT)/$(1)_$(2)_$(3).log
	test -s $$@
endef

$(foreach session,$(CROSSTALK_SESSIONS),$(eval $(call crosstalk_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(word 3,$(subst _, ,$(session))))))

$(CROSSTALK_OUT)/%.tsv: NUM_CORES = $(CROSSTALK_CORES)
$(CROSSTALK_OUT)/over_tiles.txt: NUM_CORES = $(CROSSTALK_CORES)

crosstalk-sessions: $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_OUT)/$(session).tsv)

crosstalk:
	$(MAKE) --no-print-directory -k -j$(CROSSTALK_JOBS) crosstalk-sessions NUM_CORES=$(CROSSTALK_CORES) || true
	status=0; \
	$(PYTHON_EXE) $(CROSSTALK_SUMMARY) $(CROSSTALK_OUT) > $(CROSSTALK_OUT)/summary.rpt || status=$$?; \
	cat $(CROSSTALK_OUT)/summary.rpt; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs of the crosstalk reading
# ---------------------------------------------------------------------------
# On the tile at func SS: a missing SPEF, a SPEF whose coupling capacitance
# is grounded, and a clock 200 ps short, which the layout misses. Each
# session must stop, and with the reason given for the case. The last two
# read a copy of the SPEF, so that they do not stop on its age instead.
CROSSTALK_CASES := $(CHECK_CASES)/crosstalk

crosstalk_case_env = $(crosstalk_env) $(call crosstalk_inputs_tile,SS) \
                     CROSSTALK_LEVEL=tile CROSSTALK_MODE=func CROSSTALK_CORNER=SS SDC_FILE=$(TILE_SDC) \
                     CROSSTALK_REPORT=$(CROSSTALK_CASES)/report.rpt CROSSTALK_TABLE=$(CROSSTALK_CASES)/table.tsv

# $(call crosstalk_case,NAME,SETTINGS,REASON): fails only where the session
# stops with REASON in its log.
crosstalk_case = $(call expect_failure,crosstalk_$(1),( ( $(crosstalk_case_env) $(2) \
                     $(call run_layout,$(CROSSTALK_SCRIPT),$(CROSSTALK_CASES)/$(1).log) ) \
                     || ! grep -q '$(3)' $(CROSSTALK_CASES)/$(1).log ))

crosstalk-cases: NUM_CORES = $(CROSSTALK_CORES)
crosstalk-cases:
	test -s $(crosstalk_tile_db)
	test -s $(call crosstalk_tile_spef,SS)
	mkdir -p $(CROSSTALK_CASES)
	cp $(call crosstalk_tile_spef,SS) $(CROSSTALK_CASES)/coupled.spef
	awk '/^\*CAP/ { caps = 1 } /^\*(RES|END)/ { caps = 0 } caps && NF == 4 { $$0 = $$1 " " $$2 " " $$4 } { print }' \
	    $(call crosstalk_tile_spef,SS) > $(CROSSTALK_CASES)/grounded.spef
	sed 's/^set period  *943$$/set period           743/' $(TILE_SDC) > $(CROSSTALK_CASES)/short_clock.sdc
	! cmp -s $(TILE_SDC) $(CROSSTALK_CASES)/short_clock.sdc
	$(call crosstalk_case,missing_spef,SPEF_FILE=$(CROSSTALK_CASES)/missing.spef,is missing or empty)
	$(call crosstalk_case,grounded_spef,SPEF_FILE=$(CROSSTALK_CASES)/grounded.spef,holds no coupling capacitance)
	$(call crosstalk_case,short_clock,SPEF_FILE=$(CROSSTALK_CASES)/coupled.spef \
	    SDC_FILE=$(CROSSTALK_CASES)/short_clock.sdc,failing endpoints)

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------
# The tile is judged first, because the engine's level check reads the
# tile's own verdict on the same GDS and RTL. Every step runs even where an
# earlier one fails, and the target fails if any of them failed. --only
# runs get folders of their own, so that they never empty a whole run's.
.PHONY: signoff signoff-top signoff-ident own-checks own-checks-ident bench handoff cell-breakdown hold-movement buffer-sources clock-nets

ENGINE_SIGNOFF_INPUTS = signoff/sparse_engine.toml $(ENGINE_BUILD)/synth.v $(ENGINE_BUILD)/final.def $(ENGINE_GDS)

signoff-top: $(ENGINE_SIGNOFF_INPUTS)
	signoff run signoff/sparse_engine.toml $(SIGNOFF_ARGS)

bench:
	signoff run signoff/sparse_engine.toml --only lock,design,bench --out build/signoff/bench

# The crosstalk reading judges the tile, the released engine with IDENT and
# the four tiles flat on sign-off's extraction, so it reads the parasitics of
# the sign-off runs of sparse_tile and sparse_engine-ident, and fails where
# they are missing.
own-checks: $(TILE_BUILD)/detail_place.def $(ENGINE_BUILD)/final.def
	status=0; \
	python3 signoff/checks/check_floorplan.py --level tile --def $(TILE_BUILD)/stitched.def --require-chains || status=1; \
	python3 signoff/checks/check_floorplan.py --level top --def $(ENGINE_BUILD)/final.def || status=1; \
	python3 signoff/checks/check_abutment.py $(ENGINE_BUILD)/final.def --lef $(TECH_LEF) || status=1; \
	python3 signoff/checks/check_utilization_channels_slvt.py || status=1; \
	python3 signoff/checks/check_ir_drop.py || status=1; \
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-engine || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory crosstalk || status=1; \
	exit $$status

# The same checks on the engine of release 1.1, after the ECO. The tile's
# own checks stand as above, since the ECO leaves the tile as it is.
IDENT_SIGNOFF := build/signoff/sparse_engine-ident

own-checks-ident: $(IDENT_BUILD)/final.def $(IDENT_BUILD)/final.spef
	status=0; \
	python3 signoff/checks/check_floorplan.py --level top --def $(IDENT_BUILD)/final.def || status=1; \
	python3 signoff/checks/check_abutment.py $(IDENT_BUILD)/final.def --lef $(TECH_LEF) || status=1; \
	python3 signoff/checks/check_utilization_channels_slvt.py --engine-def $(IDENT_BUILD)/final.def \
	    --netlist sparse_tile=$(TILE_BUILD)/synth.v --netlist sparse_tile=$(TILE_BUILD)/final.v \
	    --netlist sparse_engine=$(IDENT_BUILD)/synth.v --netlist sparse_engine=$(IDENT_BUILD)/final.v || status=1; \
	python3 signoff/checks/check_ir_drop.py --report build/signoff/sparse_tile/report.json \
	    --report $(IDENT_SIGNOFF)/report.json || status=1; \
	$(MAKE) --no-print-directory scan-shift-engine SCAN_ENGINE_NETLIST=$(CHECK_BUILD)/sparse_engine_ident_final.v \
	    SCAN_ENGINE_WORK=$(CHECK_BUILD)/scan_shift_engine_ident || status=1; \
	$(MAKE) --no-print-directory reset-xcheck-ident || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/flat_timing_ident FLAT_TOP_STAGE=routed \
	    FLAT_TOP_NETLIST=$(IDENT_BUILD)/final.v FLAT_TOP_SPEF=$(IDENT_BUILD)/final.spef || status=1; \
	exit $$status

# Cells that layout added to each level, by kind. The ECO's engine counts
# from the frozen engine's synthesis, whose routed database it starts from.
CELL_BREAKDOWN := flow/common/cell_breakdown.py

cell-breakdown: $(TILE_BUILD)/final.v $(ENGINE_BUILD)/final.v $(IDENT_BUILD)/final.v
	mkdir -p build/reports
	python3 $(CELL_BREAKDOWN) $(TILE_BUILD)/final.v --synth $(TILE_BUILD)/synth.v \
	    --blocks fakeram_256x64,fakeram7_256x32 > build/reports/cell_breakdown_sparse_tile.rpt
	python3 $(CELL_BREAKDOWN) $(ENGINE_BUILD)/final.v --synth $(ENGINE_BUILD)/synth.v \
	    > build/reports/cell_breakdown_sparse_engine.rpt
	python3 $(CELL_BREAKDOWN) $(IDENT_BUILD)/final.v --synth $(ENGINE_BUILD)/synth.v \
	    > build/reports/cell_breakdown_sparse_engine-ident.rpt
	tail -n 3 build/reports/cell_breakdown_*.rpt

# Clock nets of each routed level on sign-off's SS extraction: their rules,
# ground and coupled capacitance, the clock pins' slew and the mean register
# arrival.
CLOCK_NETS_SCRIPT   := flow/common/clock_nets.tcl
CLOCK_COUPLING      := flow/common/clock_coupling.py
CLOCK_NETS_BUILD    ?= build
clock_nets_sparse_tile          = $(CLOCK_NETS_BUILD)/sparse_tile/final.odb $(CLOCK_NETS_BUILD)/signoff/sparse_tile/parasitics/SS.spef \
                                  $(TILE_SDC) "$(LIBS_SS)"
clock_nets_sparse_engine-ident  = $(CLOCK_NETS_BUILD)/sparse_engine_ident/final.odb \
                                  $(CLOCK_NETS_BUILD)/signoff/sparse_engine-ident/parasitics/SS.spef \
                                  $(ENGINE_SDC) "$(LIBS_SS) $(CLOCK_NETS_BUILD)/sparse_tile/views/sparse_tile_ss.lib"

clock-nets:
	mkdir -p build/reports
	for level in sparse_tile sparse_engine-ident; do \
	    case $$level in \
	        sparse_tile) set -- $(clock_nets_sparse_tile) ;; \
	        *) set -- $(clock_nets_sparse_engine-ident) ;; \
	    esac; \
	    test -s $$1 && test -s $$2 || { echo "$$level: $$1 or $$2 is missing"; exit 1; }; \
	    FLOW_COMMON=flow/common STAGE_IN=$$1 SPEF_FILE=$$2 SDC_FILE=$$3 LIB_FILES="$$4" \
	    CLOCK_NET_LIST=build/reports/clock_nets_$$level.list CLOCK_NET_REPORT=build/reports/clock_nets_$$level.txt \
	    $(call run_layout,$(CLOCK_NETS_SCRIPT),build/reports/clock_nets_$$level.log); \
	    $(PYTHON_EXE) $(CLOCK_COUPLING) --nets build/reports/clock_nets_$$level.list --spef $$2 \
	        --layout-report build/reports/clock_nets_$$level.txt --title "$$level, $(CLOCK_NETS_BUILD)" \
	        > build/reports/clock_nets_$$level.rpt; \
	    cat build/reports/clock_nets_$$level.rpt; \
	done

# Hold buffers and slew and load buffers of each routed level, counted by
# the driver that synthesis made and by what they reach.
BUFFER_SOURCES := flow/common/buffer_sources.tcl

buffer-sources: $(TILE_BUILD)/final.odb $(ENGINE_BUILD)/final.odb
	mkdir -p build/reports
	for level in sparse_tile sparse_engine; do \
	    for kind in hold:'^(eco_)?hold[0-9]+$$' load_slew:'^load_slew[0-9]+$$'; do \
	        STAGE_IN=build/$$level/final.odb BUFFER_PATTERN="$${kind#*:}" \
	        SOURCES_REPORT=build/reports/$${kind%%:*}_sources_$$level.rpt \
	        $(call run_layout,$(BUFFER_SOURCES),build/reports/$${kind%%:*}_sources_$$level.log) || exit 1; \
	    done; \
	done
	tail -n 1 build/reports/*_sources_*.rpt

# How far FF hold slack moves from the hold repair's estimates (placement,
# global route) to the routed, extracted layout, on the endpoints behind hold
# buffers; the hold margins of the layout stages are set from it.
HOLD_MOVEMENT     := flow/common/hold_movement.tcl
HOLD_MOVEMENT_PY  := flow/common/hold_movement.py
HOLD_LIMIT        ?= 60

# $(call hold_movement,LEVEL,BUILD,ENV,LAYERS)
define hold_movement
	mkdir -p build/reports/hold_movement
	$(3) CORNER_SCRIPT=$(TILE_FLOW)/load_corners.tcl HOLD_LIMIT=$(HOLD_LIMIT) STAGE_IN=$(2)/repair.odb \
	    PARASITICS=placement HOLD_TSV=build/reports/hold_movement/$(1)_repair.tsv \
	    $(call run_layout,$(HOLD_MOVEMENT),build/reports/hold_movement/$(1)_repair.log)
	$(3) CORNER_SCRIPT=$(TILE_FLOW)/load_corners.tcl HOLD_LIMIT=$(HOLD_LIMIT) STAGE_IN=$(2)/global_route.odb \
	    ROUTING_LAYERS=$(4) PARASITICS=global_route HOLD_TSV=build/reports/hold_movement/$(1)_global_route.tsv \
	    $(call run_layout,$(HOLD_MOVEMENT),build/reports/hold_movement/$(1)_global_route.log)
	$(3) CORNER_SCRIPT=$(TILE_FLOW)/load_corners.tcl HOLD_LIMIT=$(HOLD_LIMIT) STAGE_IN=$(2)/final.odb \
	    PARASITICS=$(2)/final.spef HOLD_TSV=build/reports/hold_movement/$(1)_final.tsv \
	    HOLD_ENDS=build/reports/hold_movement/$(1)_ends.txt \
	    $(call run_layout,$(HOLD_MOVEMENT),build/reports/hold_movement/$(1)_final.log)
	{ for stage in repair global_route; do \
	    python3 $(HOLD_MOVEMENT_PY) --ends build/reports/hold_movement/$(1)_ends.txt \
	        --estimate build/reports/hold_movement/$(1)_$${stage}.tsv \
	        --routed build/reports/hold_movement/$(1)_final.tsv --label "$(1), $${stage} estimate to routed" || exit 1; \
	  done; } > build/reports/hold_movement_$(1).rpt
	cat build/reports/hold_movement_$(1).rpt
endef

hold-movement: $(TILE_BUILD)/final.odb $(ENGINE_BUILD)/final.odb
	$(call hold_movement,sparse_tile,$(TILE_BUILD),$(tile_stage_env) LIB_FILES_FF="$(LIBS_FF)" $(tree_built),$(TILE_LAYERS))
	$(call hold_movement,sparse_engine,$(ENGINE_BUILD),$(engine_route_env) $(tree_built),$(ENGINE_LAYERS))

IDENT_SIGNOFF_INPUTS = $(IDENT_BUILD)/synth.v $(IDENT_BUILD)/final.def $(IDENT_GDS) $(IDENT_TB)

signoff-ident: $(ENGINE_SIGNOFF_INPUTS) $(IDENT_SIGNOFF_INPUTS)
	signoff run signoff/sparse_engine.toml -D variant=-ident $(SIGNOFF_ARGS)

# Release 1.1 is judged after the frozen engine, whose routed database is
# the ECO's start.
signoff: $(TILE_BUILD)/synth.v $(TILE_BUILD)/final.def $(TILE_GDS) $(ENGINE_SIGNOFF_INPUTS) views-top \
         $(IDENT_SIGNOFF_INPUTS) views-ident
	status=0; \
	signoff run signoff/sparse_tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/sparse_engine.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/sparse_engine.toml -D variant=-ident $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-ident || status=1; \
	exit $$status

# Hand-off views of the tile and of the engine with IDENT: GDS, LEF,
# Liberty per corner, netlist, SPEF per corner and the constraints they were
# closed with.
HANDOFF_INPUTS = $(TILE_GDS) views-tile $(IDENT_GDS) views-ident
include flow/handoff.mk
