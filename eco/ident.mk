# ---------------------------------------------------------------------------
# ident.mk   Release 1.1: IDENT added by ECO on the routed engine
# ---------------------------------------------------------------------------
# The frozen engine is built by engine.mk as it stands. This file patches a
# copy of its RTL and testbench, synthesizes the copy, and adds the new logic
# to the routed engine database by a scripted ECO. The tile is not touched.

IDENT_BUILD     := build/sparse_engine_ident
IDENT_REPORTS   := $(IDENT_BUILD)/reports
IDENT_LOGS      := $(IDENT_BUILD)/logs
IDENT_VIEWS     := $(IDENT_BUILD)/views
IDENT_RTL_PATCH := eco/engine_registers_ident.patch
IDENT_TB_PATCH  := eco/sparse_engine_tb_ident.patch
IDENT_RTL       := $(patsubst $(TILE_RTL_DIR)/%,$(IDENT_BUILD)/rtl/%,$(ENGINE_RTL))
IDENT_TB        := $(IDENT_BUILD)/tb/sparse_engine_tb.sv
IDENT_GDS       := $(IDENT_BUILD)/final.gds
IDENT_LEF       := $(IDENT_VIEWS)/sparse_engine.lef
IDENT_LIB_SS    := $(IDENT_VIEWS)/sparse_engine_ss.lib
IDENT_LIB_FF    := $(IDENT_VIEWS)/sparse_engine_ff.lib
IDENT_LIB_TT    := $(IDENT_VIEWS)/sparse_engine_tt.lib

# Release number that the RTL patch gives IDENT.
IDENT_RELEASE   := 0x$(shell sed -n "s/^+.*RELEASE *= *16'h\([0-9A-Fa-f]*\);.*/\1/p" $(IDENT_RTL_PATCH))

.PHONY: ident-sources synth-ident eco-ident route-ident gds-ident views-ident image-routed-ident

ident-sources: $(IDENT_BUILD)/sources.done
synth-ident: $(IDENT_BUILD)/synth.v
eco-ident: $(IDENT_BUILD)/eco.odb
route-ident: $(IDENT_BUILD)/final.odb
gds-ident: $(IDENT_GDS)
views-ident: $(IDENT_LEF) $(IDENT_LIB_SS) $(IDENT_LIB_FF) $(IDENT_LIB_TT)
image-routed-ident: $(IDENT_REPORTS)/final.png

$(IDENT_BUILD) $(IDENT_REPORTS) $(IDENT_LOGS) $(IDENT_VIEWS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------
# The frozen files stay as they are. Every build patches fresh copies.
$(IDENT_BUILD)/sources.sum: $$(TILE_RTL) tb/sparse_engine_tb.sv $(IDENT_RTL_PATCH) $(IDENT_TB_PATCH) FORCE | $(IDENT_BUILD)
	$(call refresh_sum,)

$(IDENT_BUILD)/sources.done: $(IDENT_BUILD)/sources.sum
	rm -rf $(IDENT_BUILD)/rtl $(IDENT_BUILD)/tb
	mkdir -p $(IDENT_BUILD)/rtl $(IDENT_BUILD)/tb
	cp $(TILE_RTL) $(IDENT_BUILD)/rtl/
	cp tb/sparse_engine_tb.sv $(IDENT_BUILD)/tb/
	patch -d $(IDENT_BUILD) -p1 --no-backup-if-mismatch --quiet < $(IDENT_RTL_PATCH)
	patch -d $(IDENT_BUILD) -p1 --no-backup-if-mismatch --quiet < $(IDENT_TB_PATCH)
	touch $@

$(IDENT_RTL) $(IDENT_TB): $(IDENT_BUILD)/sources.done

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The same script, constraints and libraries as the frozen engine's.
$(IDENT_BUILD)/synth.sum: $(IDENT_BUILD)/sources.sum $(IDENT_BUILD)/sources.done $(ENGINE_SDC) $$(SYNTH_SCRIPT) $$(TILE_LIB_SS) FORCE | $(IDENT_BUILD)
	$(call refresh_sum,$(ENGINE_LIBS_SS) $(ENGINE_SETTINGS))

$(IDENT_BUILD)/synth.v: $(IDENT_BUILD)/synth.sum | $(IDENT_REPORTS) $(IDENT_LOGS)
	rm -rf $(IDENT_BUILD)/stages
	SYNTH_TOP=sparse_engine SYNTH_RTL="$(IDENT_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_LIBS="$(ENGINE_LIBS_SS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEFS="$(SC_LEF) $(TILE_LEF)" SYNTH_DONT_USE_EXTRA="$(DONT_USE_CELLS)" \
	SYNTH_OUT=$(IDENT_BUILD) SYNTH_THREADS=$(NUM_CORES) \
	$(call run_synthesis,$(IDENT_LOGS)/synth.log)
	grep -h -E '^ +[0-9]+ +[0-9.]+ +cells' $(IDENT_REPORTS)/synth_cells.rpt | head -1
	test -s $@

# ---------------------------------------------------------------------------
# ECO on the routed engine
# ---------------------------------------------------------------------------
# The new registers' input cones are found by comparing the two synthesized
# netlists, and the ECO starts from the frozen engine's routed database.
$(IDENT_BUILD)/cones.tcl: $(ENGINE_BUILD)/synth.v $(IDENT_BUILD)/synth.v eco/ident_cones.py
	python3 eco/ident_cones.py --base $(ENGINE_BUILD)/synth.v --patched $(IDENT_BUILD)/synth.v \
	    --top sparse_engine --out $@.new
	mv $@.new $@

ident_env = $(engine_route_env) $(tree_built) ENGINE_FLOW=$(ENGINE_FLOW) \
            REPORTS_DIR=$(IDENT_REPORTS) RESULTS_DIR=$(IDENT_BUILD)

$(IDENT_BUILD)/eco.sum: $(ENGINE_BUILD)/final.odb $(IDENT_BUILD)/cones.tcl eco/ident_eco.tcl $(ECO_ROUTE_SETTINGS) \
                        $$(ENGINE_ROUTE_FILES) $(ENGINE_SDC) $(ENGINE_LAYERS) FORCE | $(IDENT_BUILD)
	$(call refresh_sum,$(ENGINE_LIBS_SS) $(ENGINE_LIBS_FF) $(IDENT_RELEASE))

$(IDENT_BUILD)/eco.odb: $(IDENT_BUILD)/eco.sum | $(IDENT_REPORTS) $(IDENT_LOGS)
	rm -f $@
	$(ident_env) IDENT_CONES=$(IDENT_BUILD)/cones.tcl IDENT_RELEASE=$(IDENT_RELEASE) \
	ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS) \
	STAGE_IN=$(ENGINE_BUILD)/final.odb STAGE_OUT=$@ \
	$(call run_layout,eco/ident_eco.tcl,$(IDENT_LOGS)/eco.log)
	cat $(IDENT_REPORTS)/ident_eco.rpt | head -12
	test -s $@

# The frozen engine's last stage writes the database, DEF, netlist and SPEF.
$(IDENT_BUILD)/final.sum: $(IDENT_BUILD)/eco.odb $(ENGINE_FLOW)/final.tcl $$(ENGINE_ROUTE_FILES) $(ENGINE_SDC) $(ENGINE_CLOCKS) FORCE | $(IDENT_BUILD)
	$(call refresh_sum,$(ENGINE_LIBS_SS) $(ENGINE_LIBS_FF))

$(IDENT_BUILD)/final.odb: $(IDENT_BUILD)/final.sum | $(IDENT_REPORTS) $(IDENT_LOGS)
	rm -f $@ $(addprefix $(IDENT_BUILD)/final.,def v spef)
	$(ident_env) STAGE_IN=$(IDENT_BUILD)/eco.odb STAGE_OUT=$@ \
	$(call run_layout,$(ENGINE_FLOW)/final.tcl,$(IDENT_LOGS)/final.log)
	test -s $@

$(IDENT_BUILD)/final.def $(IDENT_BUILD)/final.v $(IDENT_BUILD)/final.spef: $(IDENT_BUILD)/final.odb
	test -s $@

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------
$(IDENT_GDS): $(IDENT_BUILD)/final.def $$(MERGE_GDS) $(ENGINE_FLOW)/join_cells.py $$(TILE_GDS) $$(TILE_LEF) | $(IDENT_LOGS)
	rm -f $@ $@.merged
	$(PYTHON_EXE) $(MERGE_GDS) --def $< --top sparse_engine --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(TILE_LEF) --gds $(SC_GDS) $(TILE_GDS) \
	    --black-box 'fakeram.*' --out $@.merged > $(IDENT_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(IDENT_LOGS)/gds.log; exit 1; }
	$(PYTHON_EXE) $(ENGINE_FLOW)/join_cells.py --gds $@.merged --out $@ >> $(IDENT_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(IDENT_LOGS)/gds.log; exit 1; }
	rm -f $@.merged
	tail -3 $(IDENT_LOGS)/gds.log
	test -s $@

$(IDENT_REPORTS)/final.png: $(IDENT_BUILD)/final.def $(ENGINE_FLOW)/image_routed.tcl | $(IDENT_LOGS)
	SC_LEF="$(SC_LEF)" TILE_LEF=$(TILE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen $(ENGINE_IMAGE_EXE) -no_splash -exit $(ENGINE_FLOW)/image_routed.tcl \
	    > $(IDENT_LOGS)/image_routed.log 2>&1 || { tail -20 $(IDENT_LOGS)/image_routed.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
$(IDENT_VIEWS)/abstract.sdc: $(ENGINE_SDC) | $(IDENT_VIEWS)
	grep -v '^set_driving_cell' $< > $@

# One session a corner, as for the frozen engine.
define ident_view
$(IDENT_VIEWS)/sparse_engine_$(1).sum: $(IDENT_BUILD)/final.odb $(IDENT_BUILD)/final.spef $(IDENT_VIEWS)/abstract.sdc \
                                       $(ENGINE_FLOW)/abstract.tcl $$$$(FLOW_COMMON_FILES) $$$$(TILE_LIB_$(2)) FORCE | $(IDENT_VIEWS)
	$$(call refresh_sum,$$(ENGINE_LIBS_$(2)))

$(IDENT_VIEWS)/sparse_engine_$(1).lib: $(IDENT_VIEWS)/sparse_engine_$(1).sum | $(IDENT_LOGS)
	$$(engine_stage_env) REPORTS_DIR=$(IDENT_REPORTS) LIB_FILES="$$(ENGINE_LIBS_$(2))" SDC_FILE=$(IDENT_VIEWS)/abstract.sdc \
	STAGE_IN=$(IDENT_BUILD)/final.odb VIEW_SPEF=$(IDENT_BUILD)/final.spef VIEW_CORNER=$(1) VIEW_LIB=$$@ \
	$(if $(filter ss,$(1)),VIEW_LEF=$(IDENT_LEF)) \
	$$(call run_layout,$(ENGINE_FLOW)/abstract.tcl,$(IDENT_LOGS)/abstract_$(1).log)
	test -s $$@
endef

$(eval $(call ident_view,ss,SS))
$(eval $(call ident_view,ff,FF))
$(eval $(call ident_view,tt,TT))

$(IDENT_LEF): $(IDENT_LIB_SS)
	test -s $@
