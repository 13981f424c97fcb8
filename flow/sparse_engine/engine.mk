# ---------------------------------------------------------------------------
# engine.mk   Synthesis and placement of the sparse_engine top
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

# Scan stages of the tile, run on the top's own four chains.
ENGINE_SCAN_SWAP   ?= flow/sparse_tile/scan_swap.tcl
ENGINE_SCAN_STITCH ?= flow/sparse_tile/scan_stitch.tcl
ENGINE_SCAN_CHAINS := 4

# Peak density of global placement in the spine.
ENGINE_PLACE_DENSITY ?= 0.60

ENGINE_SETTINGS  = $(ENGINE_PLACE_DENSITY) | $(ENGINE_SCAN_SWAP) | $(ENGINE_SCAN_STITCH) | $(ENGINE_SCAN_CHAINS)
ENGINE_LIBS_SS   = $(LIBS_SS) $(TILE_LIB_SS)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: synth-top floorplan-top global-place-top place-top abutment-top route-outlook-top image-top clean-top

synth-top: $(ENGINE_BUILD)/synth.v
floorplan-top: $(ENGINE_BUILD)/floorplan.odb
global-place-top: $(ENGINE_BUILD)/global_place.odb
place-top: $(ENGINE_BUILD)/detail_place.odb \
           $(ENGINE_REPORTS)/timing_detail_place_func.rpt \
           $(ENGINE_REPORTS)/abutment.rpt
abutment-top: $(ENGINE_REPORTS)/abutment.rpt
route-outlook-top: $(ENGINE_BUILD)/global_route.odb
image-top: $(ENGINE_REPORTS)/detail_place.png

clean-top:
	rm -rf $(ENGINE_BUILD)

$(ENGINE_BUILD) $(ENGINE_REPORTS) $(ENGINE_LOGS):
	mkdir -p $@

# Environment of every top layout stage.
engine_stage_env = DESIGN_NAME=sparse_engine \
                   SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) LIB_FILES="$(ENGINE_LIBS_SS)" \
                   SDC_FILE=$(ENGINE_SDC) REPORTS_DIR=$(ENGINE_REPORTS) FLOW_COMMON=flow/common \
                   PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
                   PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
                   SCAN_SWAP_SCRIPT=$(ENGINE_SCAN_SWAP) SCAN_STITCH_SCRIPT=$(ENGINE_SCAN_STITCH) \
                   SCAN_CHAINS=$(ENGINE_SCAN_CHAINS)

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
$(eval $(call engine_stage,global_route,global_route,$(ENGINE_BUILD)/detail_place.odb,,$(ENGINE_BUILD)/global_route.guide))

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
