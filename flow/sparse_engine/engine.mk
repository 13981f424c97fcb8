# ---------------------------------------------------------------------------
# engine.mk   Build of the sparse_engine top, synthesis to GDS
# ---------------------------------------------------------------------------
# The root Makefile includes this file ahead of its kit and tile variables,
# so prerequisites that name them are expanded a second time, once the whole
# Makefile has been read.
.SECONDEXPANSION:

# ---------------------------------------------------------------------------
# Sources and build folder
# ---------------------------------------------------------------------------
# The top is synthesized with the tile as a black box, taken from the tile's
# Liberty view, so the tile's own modules are left out of the sources.
ENGINE_TILE_ONLY = sparse_tile.sv tile_%.sv fp8_multiplier.sv weight_value_ram.sv weight_index_ram.sv
ENGINE_RTL       = $(TILE_RTL_DIR)/engine_pkg.sv $(strip \
                   $(foreach file,$(sort $(wildcard $(TILE_RTL_DIR)/*.sv)), \
                     $(if $(filter engine_pkg.sv $(ENGINE_TILE_ONLY),$(notdir $(file))),,$(file))))
ENGINE_SDC      := constraints/sparse_engine_func.sdc
ENGINE_FLOW     := flow/sparse_engine
ENGINE_BUILD    := build/sparse_engine
ENGINE_REPORTS  := $(ENGINE_BUILD)/reports
ENGINE_LOGS     := $(ENGINE_BUILD)/logs
ENGINE_VIEWS    := $(ENGINE_BUILD)/views

# Routed layout and hand-off views.
ENGINE_GDS      := $(ENGINE_BUILD)/final.gds
ENGINE_LEF      := $(ENGINE_VIEWS)/sparse_engine.lef
ENGINE_LIB_SS   := $(ENGINE_VIEWS)/sparse_engine_ss.lib
ENGINE_LIB_FF   := $(ENGINE_VIEWS)/sparse_engine_ff.lib
ENGINE_LIB_TT   := $(ENGINE_VIEWS)/sparse_engine_tt.lib

# Scan stages of the tile, run on the top's own four chains.
ENGINE_SCAN_SWAP   ?= flow/sparse_tile/scan_swap.tcl
ENGINE_SCAN_STITCH ?= flow/sparse_tile/scan_stitch.tcl
ENGINE_SCAN_CHAINS := 4

# Peak density of global placement in the spine.
ENGINE_PLACE_DENSITY ?= 0.60

# Each tile's register clock against the top's mean at SS, in ps.
TILE_CLOCK_OFFSETS ?= u_tile_nw=0 u_tile_ne=0 u_tile_se=0 u_tile_sw=0

ENGINE_SETTINGS  = $(ENGINE_PLACE_DENSITY) | $(ENGINE_SCAN_SWAP) | $(ENGINE_SCAN_STITCH) | $(ENGINE_SCAN_CHAINS) | $(TILE_CLOCK_OFFSETS)
ENGINE_LIBS_SS   = $(LIBS_SS) $(TILE_LIB_SS)
ENGINE_LIBS_FF   = $(LIBS_FF) $(TILE_LIB_FF)
ENGINE_LIBS_TT   = $(LIBS_TT) $(TILE_LIB_TT)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: synth-top floorplan-top global-place-top place-top abutment-top route-outlook-top image-top \
        route-top gds-top views-top image-routed-top clean-top

synth-top: $(ENGINE_BUILD)/synth.v
floorplan-top: $(ENGINE_BUILD)/floorplan.odb
global-place-top: $(ENGINE_BUILD)/global_place.odb
place-top: $(ENGINE_BUILD)/detail_place.odb \
           $(ENGINE_REPORTS)/timing_detail_place_func.rpt \
           $(ENGINE_REPORTS)/abutment.rpt
abutment-top: $(ENGINE_REPORTS)/abutment.rpt
route-outlook-top: $(ENGINE_BUILD)/global_route.odb
image-top: $(ENGINE_REPORTS)/detail_place.png
route-top: $(ENGINE_BUILD)/final.odb $(ENGINE_REPORTS)/congestion.png
gds-top: $(ENGINE_GDS)
views-top: $(ENGINE_LEF) $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT)
image-routed-top: $(ENGINE_REPORTS)/final.png

clean-top:
	rm -rf $(ENGINE_BUILD)

$(ENGINE_BUILD) $(ENGINE_REPORTS) $(ENGINE_LOGS) $(ENGINE_VIEWS):
	mkdir -p $@

# Environment of every top layout stage.
engine_stage_env = DESIGN_NAME=sparse_engine \
                   SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) LIB_FILES="$(ENGINE_LIBS_SS)" \
                   SDC_FILE=$(ENGINE_SDC) REPORTS_DIR=$(ENGINE_REPORTS) FLOW_COMMON=flow/common \
                   PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
                   PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
                   SCAN_SWAP_SCRIPT=$(ENGINE_SCAN_SWAP) SCAN_STITCH_SCRIPT=$(ENGINE_SCAN_STITCH) \
                   SCAN_CHAINS=$(ENGINE_SCAN_CHAINS) TILE_CLOCK_OFFSETS="$(TILE_CLOCK_OFFSETS)"

# ---------------------------------------------------------------------------
# 1 Synthesis
# ---------------------------------------------------------------------------
$(ENGINE_BUILD)/synth.sum: $$(ENGINE_RTL) $(ENGINE_SDC) $$(SYNTH_SCRIPT) $$(TILE_LIB_SS) FORCE | $(ENGINE_BUILD)
	$(call refresh_sum,$(ENGINE_LIBS_SS) $(ENGINE_SETTINGS))

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/synth.sum | $(ENGINE_REPORTS) $(ENGINE_LOGS)
	rm -rf $(ENGINE_BUILD)/stages
	SYNTH_TOP=sparse_engine SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_LIBS="$(ENGINE_LIBS_SS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEFS="$(SC_LEF) $(TILE_LEF)" SYNTH_DONT_USE_EXTRA="$(DONT_USE_CELLS)" \
	SYNTH_OUT=$(ENGINE_BUILD) SYNTH_THREADS=$(NUM_CORES) \
	$(call run_synthesis,$(ENGINE_LOGS)/synth.log)
	grep -h -E '^ +[0-9]+ +[0-9.]+ +cells' $(ENGINE_REPORTS)/synth_cells.rpt | head -1
	test -s $@

# ---------------------------------------------------------------------------
# 2 to 8 Layout stages
# ---------------------------------------------------------------------------
ENGINE_FLOW_FILES = $(FLOW_COMMON_FILES) $(ENGINE_FLOW)/load.tcl

# $(call engine_stage,RESULT,SCRIPT,INPUT,EXTRA_INPUTS,EXTRA_OUTPUTS)
define engine_stage
$(ENGINE_BUILD)/$(1).sum: $(3) $(ENGINE_FLOW)/$(2).tcl $$$$(ENGINE_FLOW_FILES) $(ENGINE_SDC) $$$$(TILE_LEF) $(4) FORCE | $(ENGINE_BUILD)
	$$(call refresh_sum,$$(ENGINE_LIBS_SS) $$(ENGINE_SETTINGS))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).sum | $(ENGINE_REPORTS) $(ENGINE_LOGS)
	rm -f $$@ $(ENGINE_BUILD)/$(1).def $(5)
	$$(engine_stage_env) STAGE_IN=$(3) STAGE_OUT=$$@ RESULTS_DIR=$(ENGINE_BUILD) \
	$$(call run_layout,$(ENGINE_FLOW)/$(2).tcl,$(ENGINE_LOGS)/$(1).log)
	test -s $$@
endef

$(eval $(call engine_stage,floorplan,floorplan,$(ENGINE_BUILD)/synth.v,,))
$(eval $(call engine_stage,tapcell,tapcell,$(ENGINE_BUILD)/floorplan.odb,,))
$(eval $(call engine_stage,pdn,pdn,$(ENGINE_BUILD)/tapcell.odb,,))
$(eval $(call engine_stage,scan,scan_swap,$(ENGINE_BUILD)/pdn.odb,$$$$(ENGINE_SCAN_SWAP),))
$(eval $(call engine_stage,global_place,global_place,$(ENGINE_BUILD)/scan.odb,,$(ENGINE_BUILD)/global_place.v))
$(eval $(call engine_stage,stitched,scan_stitch,$(ENGINE_BUILD)/global_place.odb,$$$$(ENGINE_SCAN_STITCH),$(ENGINE_BUILD)/stitched.v))
$(eval $(call engine_stage,detail_place,detail_place,$(ENGINE_BUILD)/stitched.odb,,))

# ---------------------------------------------------------------------------
# 9 Timing at SS
# ---------------------------------------------------------------------------
$(ENGINE_REPORTS)/timing_detail_place_func.sum: $(ENGINE_BUILD)/detail_place.odb $(ENGINE_FLOW)/report_timing.tcl $$(ENGINE_FLOW_FILES) $(ENGINE_SDC) FORCE | $(ENGINE_REPORTS)
	$(call refresh_sum,$(ENGINE_LIBS_SS))

$(ENGINE_REPORTS)/timing_detail_place_func.rpt: $(ENGINE_REPORTS)/timing_detail_place_func.sum | $(ENGINE_LOGS)
	$(engine_stage_env) STAGE_IN=$(ENGINE_BUILD)/detail_place.odb TIMING_MODE=func TIMING_REPORT=$@ \
	$(call run_layout,$(ENGINE_FLOW)/report_timing.tcl,$(ENGINE_LOGS)/timing_detail_place_func.log)
	grep -E '^(wns|tns)' $@

# ---------------------------------------------------------------------------
# Abutment of chained engines
# ---------------------------------------------------------------------------
$(ENGINE_REPORTS)/abutment.rpt: $(ENGINE_BUILD)/detail_place.odb signoff/checks/check_abutment.py | $(ENGINE_REPORTS)
	python3 signoff/checks/check_abutment.py $(ENGINE_BUILD)/detail_place.def --lef $(TECH_LEF) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD reads the DEF for this.
ENGINE_IMAGE_EXE ?= openroad

$(ENGINE_REPORTS)/detail_place.png: $(ENGINE_BUILD)/detail_place.odb $(ENGINE_FLOW)/image.tcl | $(ENGINE_LOGS)
	SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(ENGINE_BUILD)/detail_place.def IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen $(ENGINE_IMAGE_EXE) -no_splash -exit $(ENGINE_FLOW)/image.tcl \
	    > $(ENGINE_LOGS)/image.log 2>&1 || { tail -20 $(ENGINE_LOGS)/image.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# 10 to 15 Clock tree and routing
# ---------------------------------------------------------------------------
# From the clock tree on, a stage is timed at SS for setup and FF for hold in
# one session, with the tile's view of each corner, and every stage after
# the tree reads the SDC with the tree in place. The tile's loader of the
# two corners serves the top too.
ENGINE_CORNER_LOADER ?= flow/sparse_tile/load_corners.tcl
ENGINE_ROUTE_FILES    = $(FLOW_COMMON_FILES) $(ENGINE_CORNER_LOADER) $(ENGINE_FLOW)/load_corners.tcl $(LAYOUT_SETTINGS_FILES) \
                        $(ENGINE_FLOW)/clock_report.tcl $(ENGINE_FLOW)/tile_budgets.tcl $(TILE_SDC)

engine_route_env = $(engine_stage_env) LIB_FILES_FF="$(ENGINE_LIBS_FF)" \
                   CORNER_SCRIPT=$(ENGINE_CORNER_LOADER) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
                   TILE_SDC=$(TILE_SDC)

# $(call engine_route_stage,RESULT,SCRIPT,INPUT,EXTRA_INPUTS,EXTRA_ENV,EXTRA_OUTPUTS)
define engine_route_stage
$(ENGINE_BUILD)/$(1).sum: $(3) $(ENGINE_FLOW)/$(2).tcl $$$$(ENGINE_ROUTE_FILES) $(ENGINE_SDC) \
                          $$$$(TILE_LEF) $$$$(TILE_LIB_SS) $$$$(TILE_LIB_FF) $(4) FORCE | $(ENGINE_BUILD)
	$$(call refresh_sum,$$(ENGINE_LIBS_SS) $$(ENGINE_LIBS_FF) $$(ENGINE_SETTINGS) $(5))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).sum | $(ENGINE_REPORTS) $(ENGINE_LOGS)
	rm -f $$@ $(6)
	$$(engine_route_env) $(5) STAGE_IN=$(3) STAGE_OUT=$$@ RESULTS_DIR=$(ENGINE_BUILD) \
	$$(call run_layout,$(ENGINE_FLOW)/$(2).tcl,$(ENGINE_LOGS)/$(1).log)
	test -s $$@
endef

ENGINE_LAYERS := $(ENGINE_FLOW)/routing_layers.tcl
ENGINE_CLOCKS := $(ENGINE_FLOW)/clock_report.tcl

$(eval $(call engine_route_stage,cts,cts,$(ENGINE_BUILD)/detail_place.odb,$(ENGINE_LAYERS) $(ENGINE_CLOCKS) $(SCAN_REORDER) $(CLOCK_RULES) $(ENGINE_FLOW)/clock_trunk.tcl,,))
$(eval $(call engine_route_stage,repair,repair,$(ENGINE_BUILD)/cts.odb,$(ENGINE_LAYERS) $(HOLD_CELLS),$(tree_built),$(ENGINE_BUILD)/repair.def))
$(eval $(call engine_route_stage,global_route,global_route,$(ENGINE_BUILD)/repair.odb,$(ENGINE_LAYERS) $(HOLD_CELLS),$(tree_built),$(ENGINE_BUILD)/global_route.guide))
$(eval $(call engine_route_stage,detail_route,detail_route,$(ENGINE_BUILD)/global_route.odb,$(ENGINE_LAYERS),$(tree_built),))
$(eval $(call engine_route_stage,eco,eco,$(ENGINE_BUILD)/detail_route.odb,$(ENGINE_LAYERS),$(tree_built),))
$(eval $(call engine_route_stage,fill,fill,$(ENGINE_BUILD)/eco.odb,,$(tree_built),))
$(eval $(call engine_route_stage,final,final,$(ENGINE_BUILD)/fill.odb,$(ENGINE_CLOCKS),$(tree_built),$(addprefix $(ENGINE_BUILD)/final.,def v spef)))

$(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/final.spef: $(ENGINE_BUILD)/final.odb
	test -s $@

$(ENGINE_BUILD)/repair.def: $(ENGINE_BUILD)/repair.odb
	test -s $@

# The congestion map is drawn from the global route's own report of the
# gcells over their adjusted capacity, after the repair on its wires. The
# open router took over half an hour on this placement.
$(ENGINE_REPORTS)/congestion.png: $(ENGINE_BUILD)/global_route.odb $(ENGINE_BUILD)/repair.def \
                                  $(ENGINE_FLOW)/congestion_map.py flow/common/heatmap_png.py
	$(PYTHON_EXE) $(ENGINE_FLOW)/congestion_map.py --report $(ENGINE_REPORTS)/congestion_repair.rpt \
	    --def $(ENGINE_BUILD)/repair.def --csv $(ENGINE_REPORTS)/congestion.csv
	$(PYTHON_EXE) flow/common/heatmap_png.py --csv $(ENGINE_REPORTS)/congestion.csv --png $@ --scale 1

$(ENGINE_REPORTS)/final.png: $(ENGINE_BUILD)/final.def $(ENGINE_FLOW)/image_routed.tcl | $(ENGINE_LOGS)
	SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen $(ENGINE_IMAGE_EXE) -no_splash -exit $(ENGINE_FLOW)/image_routed.tcl \
	    > $(ENGINE_LOGS)/image_routed.log 2>&1 || { tail -20 $(ENGINE_LOGS)/image_routed.log; exit 1; }
	test -s $@

# Picture of the routed top's clock nets, clock cells and tiles.
.PHONY: image-clock-top
image-clock-top: $(ENGINE_REPORTS)/clock_tree.png
$(ENGINE_REPORTS)/clock_tree.png: $(ENGINE_BUILD)/final.def $(ENGINE_FLOW)/image_clock.tcl | $(ENGINE_LOGS)
	SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen $(ENGINE_IMAGE_EXE) -no_splash -exit $(ENGINE_FLOW)/image_clock.tcl \
	    > $(ENGINE_LOGS)/image_clock.log 2>&1 || { tail -20 $(ENGINE_LOGS)/image_clock.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# 16 GDS
# ---------------------------------------------------------------------------
# The cells' layouts and the four tiles' GDS are merged into the routed DEF.
# The weight macros inside the tiles have no layout in the platform and stay
# black boxes there. The tile's GDS brings its own copies of the kit cells
# and vias, which are then folded into the top's.
$(ENGINE_GDS): $(ENGINE_BUILD)/final.def $$(MERGE_GDS) $(ENGINE_FLOW)/join_cells.py $$(TILE_GDS) $$(TILE_LEF) | $(ENGINE_LOGS)
	rm -f $@ $@.merged
	$(PYTHON_EXE) $(MERGE_GDS) --def $< --top sparse_engine --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(TILE_LEF) --gds $(SC_GDS) $(TILE_GDS) \
	    --black-box 'fakeram.*' --out $@.merged > $(ENGINE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(ENGINE_LOGS)/gds.log; exit 1; }
	$(PYTHON_EXE) $(ENGINE_FLOW)/join_cells.py --gds $@.merged --out $@ >> $(ENGINE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(ENGINE_LOGS)/gds.log; exit 1; }
	rm -f $@.merged
	tail -3 $(ENGINE_LOGS)/gds.log
	test -s $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Written from the functional SDC without its driving cells, which would
# otherwise be counted into every arc of the model.
$(ENGINE_VIEWS)/abstract.sdc: $(ENGINE_SDC) | $(ENGINE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

# One session a corner, so that no corner's delays leak into another's view.
define engine_view
$(ENGINE_VIEWS)/sparse_engine_$(1).sum: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.spef $(ENGINE_VIEWS)/abstract.sdc \
                                        $(ENGINE_FLOW)/abstract.tcl $$$$(FLOW_COMMON_FILES) $$$$(TILE_LIB_$(2)) FORCE | $(ENGINE_VIEWS)
	$$(call refresh_sum,$$(ENGINE_LIBS_$(2)))

$(ENGINE_VIEWS)/sparse_engine_$(1).lib: $(ENGINE_VIEWS)/sparse_engine_$(1).sum | $(ENGINE_LOGS)
	$$(engine_stage_env) LIB_FILES="$$(ENGINE_LIBS_$(2))" SDC_FILE=$(ENGINE_VIEWS)/abstract.sdc \
	STAGE_IN=$(ENGINE_BUILD)/final.odb VIEW_SPEF=$(ENGINE_BUILD)/final.spef VIEW_CORNER=$(1) VIEW_LIB=$$@ \
	$(if $(filter ss,$(1)),VIEW_LEF=$(ENGINE_LEF)) \
	$$(call run_layout,$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_LOGS)/abstract_$(1).log)
	test -s $$@
endef

$(eval $(call engine_view,ss,SS))
$(eval $(call engine_view,ff,FF))
$(eval $(call engine_view,tt,TT))

$(ENGINE_LEF): $(ENGINE_LIB_SS)
	test -s $@
