# ---------------------------------------------------------------------------
# handoff.mk   Hand-off views of the tile and the engine
# ---------------------------------------------------------------------------
# Every file is taken from the routed layouts. HANDOFF_INPUTS names the
# targets that build or refresh them first, each by the content of its own
# inputs.
.PHONY: handoff handoff-sdc-check handoff-sdc-cases integration-tables

HANDOFF_BUILD   := build/handoff
HANDOFF_LOGS    := $(HANDOFF_BUILD)/logs
HANDOFF_SUMS    := $(HANDOFF_BUILD)/sums
HANDOFF_LEVELS  := sparse_tile sparse_engine
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_EXTRACT := flow/handoff/extract.tcl
HANDOFF_WRITER  := flow/handoff/write_sdc.tcl

# File tag of a corner (SS to ss).
corner_tag = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# ---------------------------------------------------------------------------
# Inputs of each level
# ---------------------------------------------------------------------------
handoff_build_sparse_tile       := $(TILE_BUILD)
handoff_gds_sparse_tile         := $(TILE_GDS)
handoff_lef_sparse_tile         := $(TILE_LEF)
handoff_view_sparse_tile_SS     := $(TILE_LIB_SS)
handoff_view_sparse_tile_TT     := $(TILE_LIB_TT)
handoff_view_sparse_tile_FF     := $(TILE_LIB_FF)
handoff_sdc_sparse_tile_func    := $(TILE_SDC)
handoff_sdc_sparse_tile_shift   := $(TILE_SDC_SHIFT)

# The engine is handed off with IDENT, which the ECO adds to the routed
# engine.
handoff_build_sparse_engine     := $(IDENT_BUILD)
handoff_gds_sparse_engine       := $(IDENT_GDS)
handoff_lef_sparse_engine       := $(IDENT_LEF)
handoff_view_sparse_engine_SS   := $(IDENT_LIB_SS)
handoff_view_sparse_engine_TT   := $(IDENT_LIB_TT)
handoff_view_sparse_engine_FF   := $(IDENT_LIB_FF)
handoff_sdc_sparse_engine_func  := $(ENGINE_SDC)
handoff_sdc_sparse_engine_shift := constraints/sparse_engine_shift.sdc

# $(call handoff_libs,LEVEL,CORNER): the engine is timed with the tile's
# hand-off views, which are the tile's own views copied.
handoff_libs = $(LIBS_$(2)) $(if $(filter sparse_engine,$(1)),$(HANDOFF_BUILD)/sparse_tile/sparse_tile_$(call corner_tag,$(2)).lib)

handoff_files = $(addprefix $(HANDOFF_BUILD)/$(1)/$(1), .gds .lef .v \
                  $(foreach corner,$(call corner_tag,$(HANDOFF_CORNERS)),_$(corner).lib _$(corner).spef \
                      $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

$(HANDOFF_LOGS) $(HANDOFF_SUMS) $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_LEVELS)):
	mkdir -p $@

.PHONY: handoff-inputs
handoff-inputs: $(HANDOFF_INPUTS)
$(HANDOFF_FILES) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SUMS)/$(level).sum): | handoff-inputs

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
# A copy is rewritten only when its source differs, so that what is made
# from it runs again only then.
define handoff_copy
	@test -s $(1) || { echo "$(1) is missing: the routed layout and its views must exist"; exit 1; }
	cmp -s $(1) $@ || cp $(1) $@
endef

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_BUILD)/$(1)/$(1).gds: FORCE | $(HANDOFF_BUILD)/$(1)
	$$(call handoff_copy,$(handoff_gds_$(1)))

$(HANDOFF_BUILD)/$(1)/$(1).lef: FORCE | $(HANDOFF_BUILD)/$(1)
	$$(call handoff_copy,$(handoff_lef_$(1)))

$(HANDOFF_BUILD)/$(1)/$(1).v: FORCE | $(HANDOFF_BUILD)/$(1)
	$$(call handoff_copy,$(handoff_build_$(1))/final.v)

# The routed database, summed by content.
$(HANDOFF_SUMS)/$(1).sum: FORCE | $(HANDOFF_SUMS)
	@test -s $(handoff_build_$(1))/final.odb || { echo "$(handoff_build_$(1))/final.odb is missing"; exit 1; }
	@sha256sum $(handoff_build_$(1))/final.odb | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call handoff_view,LEVEL,CORNER)
define handoff_view
$(HANDOFF_BUILD)/$(1)/$(1)_$(call corner_tag,$(2)).lib: FORCE | $(HANDOFF_BUILD)/$(1)
	$$(call handoff_copy,$(handoff_view_$(1)_$(2)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(level),$(corner)))))

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The flow writes one extraction. Each corner gets its own from the routed
# database, in a session of its own.
define handoff_spef
$(HANDOFF_BUILD)/$(1)/$(1)_$(call corner_tag,$(2)).spef: $(HANDOFF_SUMS)/$(1).sum $(HANDOFF_EXTRACT) | $(HANDOFF_BUILD)/$(1) $(HANDOFF_LOGS)
	rm -f $$@
	STAGE_IN=$(handoff_build_$(1))/final.odb HANDOFF_CORNER=$(2) SPEF_OUT=$$@ \
	$$(call run_layout,$(HANDOFF_EXTRACT),$(HANDOFF_LOGS)/$(1)_extract_$(call corner_tag,$(2)).log)
	test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_spef,$(level),$(corner)))))

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# One session a mode and corner, with that corner's libraries and parasitics
# alone, as sign-off times a corner. The source's reference register depends
# on the corners loaded, so each file is exact at its own corner only.

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(call corner_tag,$(3)).sdc: $(HANDOFF_SUMS)/$(1).sum \
        $(HANDOFF_BUILD)/$(1)/$(1)_$(call corner_tag,$(3)).spef $(handoff_sdc_$(1)_$(2)) \
        $(filter $(HANDOFF_BUILD)/%,$(call handoff_libs,$(1),$(3))) $(HANDOFF_WRITER) $(FLOW_COMMON_FILES) | $(HANDOFF_LOGS)
	FLOW_COMMON=flow/common HANDOFF_CORNER=$(3) LIB_FILES="$(strip $(call handoff_libs,$(1),$(3)))" \
	SPEF_FILE=$(HANDOFF_BUILD)/$(1)/$(1)_$(call corner_tag,$(3)).spef \
	STAGE_IN=$(handoff_build_$(1))/final.odb SDC_FILE=$(handoff_sdc_$(1)_$(2)) SDC_OUT=$$@ \
	$$(call run_layout,$(HANDOFF_WRITER),$(HANDOFF_LOGS)/$(1)_$(2)_$(call corner_tag,$(3))_sdc.log)
	grep -h -A1 '^reference of' $(HANDOFF_LOGS)/$(1)_$(2)_$(call corner_tag,$(3))_sdc.log
	test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
# Written on every run. The level folders must hold exactly the files listed.
$(HANDOFF_BUILD)/MANIFEST: $(HANDOFF_FILES) FORCE
	strays=$$(find $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_LEVELS)) -type f | sort | \
	          grep -v -x -F $(foreach file,$(HANDOFF_FILES),-e $(file)) || true); \
	if [ -n "$$strays" ]; then echo "not part of the hand-off:" $$strays; exit 1; fi
	{ \
	    echo "Hand-off views of $(HANDOFF_LEVELS)"; \
	    echo "commit  $$(git rev-parse HEAD)"; \
	    echo "release IDENT reads $(IDENT_RELEASE)"; \
	    if [ -n "$$(git status --porcelain)" ]; then echo "tree    dirty"; else echo "tree    clean"; fi; \
	    git status --porcelain | sed 's/^/  /'; \
	    echo "run     make $(MAKECMDGOALS) $(MAKEFLAGS), $$(date -u '+%Y-%m-%d %H:%M:%S UTC') on $$(hostname)"; \
	    for odb in $(foreach level,$(HANDOFF_LEVELS),$(handoff_build_$(level))/final.odb); do \
	        echo "layout  $$(sha256sum $$odb | cut -d' ' -f1)  $$(date -u -r $$odb '+%Y-%m-%d %H:%M:%S UTC')  $$odb"; \
	    done; \
	    echo "files   sha256, bytes, path under $(HANDOFF_BUILD)"; \
	    for file in $(HANDOFF_FILES); do \
	        echo "$$(sha256sum $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $${file#$(HANDOFF_BUILD)/}"; \
	    done; \
	} > $@.new
	mv $@.new $@

handoff: $(HANDOFF_BUILD)/MANIFEST
	ls -l $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_LEVELS)) $<

# ---------------------------------------------------------------------------
# Hand-off SDC against the source
# ---------------------------------------------------------------------------
# The tile is timed from its hand-off netlist and parasitics, one corner a
# session, once with each mode's source SDC and once with the hand-off SDC of
# that mode and corner, in sessions alike in all but the SDC.
HANDOFF_CHECK         := $(HANDOFF_BUILD)/sdc_check
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TIMING        := signoff/checks/handoff_sdc_timing.tcl
HANDOFF_COMPARE       := signoff/checks/compare_handoff_sdc.py
HANDOFF_TILE          := $(HANDOFF_BUILD)/sparse_tile

# $(call handoff_timing,CORNER,SDC,KIND,TABLE,LOG)
handoff_timing = FLOW_COMMON=flow/common DESIGN_NAME=sparse_tile \
                 LEF_FILES="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" NETLIST=$(HANDOFF_TILE)/sparse_tile.v \
                 CHECK_CORNER=$(1) LIB_FILES="$(strip $(LIBS_$(1)))" \
                 SPEF_FILE=$(HANDOFF_TILE)/sparse_tile_$(call corner_tag,$(1)).spef \
                 SDC_FILE=$(2) SDC_KIND=$(3) TIMING_TABLE=$(4) \
                 $(call run_layout,$(HANDOFF_TIMING),$(5))

# Tables of a mode and corner.
handoff_table  = $(HANDOFF_CHECK)/$(1)_$(call corner_tag,$(2))_$(3).tsv
handoff_tables = $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_table,$(1),$(corner),$(2)))

$(HANDOFF_CHECK):
	mkdir -p $@

# $(call handoff_check,MODE,CORNER)
define handoff_check
$(call handoff_table,$(1),$(2),source): $(HANDOFF_TILE)/sparse_tile.v $(HANDOFF_TILE)/sparse_tile_$(call corner_tag,$(2)).spef \
        $(handoff_sdc_sparse_tile_$(1)) $(HANDOFF_TIMING) $(FLOW_COMMON_FILES) | $(HANDOFF_CHECK)
	$$(call handoff_timing,$(2),$(handoff_sdc_sparse_tile_$(1)),source,$$@,$$(@:.tsv=.log))

$(call handoff_table,$(1),$(2),handoff): $(HANDOFF_TILE)/sparse_tile.v $(HANDOFF_TILE)/sparse_tile_$(call corner_tag,$(2)).spef \
        $(HANDOFF_TILE)/sparse_tile_$(1)_$(call corner_tag,$(2)).sdc $(HANDOFF_TIMING) $(FLOW_COMMON_FILES) | $(HANDOFF_CHECK)
	$$(call handoff_timing,$(2),$(HANDOFF_TILE)/sparse_tile_$(1)_$(call corner_tag,$(2)).sdc,handoff,$$@,$$(@:.tsv=.log))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    $(eval $(call handoff_check,$(mode),$(corner)))))

handoff-sdc-check: $(foreach mode,$(HANDOFF_MODES),$(call handoff_tables,$(mode),source) $(call handoff_tables,$(mode),handoff))
	status=0; \
	$(foreach mode,$(HANDOFF_MODES), \
	    $(PYTHON_EXE) $(HANDOFF_COMPARE) --label $(mode) --corners $(HANDOFF_CHECK_CORNERS) \
	        $(addprefix --source ,$(call handoff_tables,$(mode),source)) \
	        $(addprefix --handoff ,$(call handoff_tables,$(mode),handoff)) \
	        | tee $(HANDOFF_CHECK)/$(mode).rpt || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs of the hand-off SDC check
# ---------------------------------------------------------------------------
# Timed at SS: the cascade-in budget made 3 ps later in a copy of the
# functional hand-off SDC, the FF hand-off SDC, then a table line cut short,
# a group left without a path and a group left out.
HANDOFF_CASES       := $(HANDOFF_BUILD)/cases
HANDOFF_CASE_SOURCE := $(call handoff_table,func,SS,source)

# Case logs stay under the hand-off folder.
handoff-sdc-cases: CHECK_CASES := $(HANDOFF_CASES)

# $(call handoff_case,NAME,HANDOFF_TABLE)
handoff_case = $(call expect_failure,$(1),$(PYTHON_EXE) $(HANDOFF_COMPARE) \
                   --source $(HANDOFF_CASE_SOURCE) --handoff $(2) --label func --corners SS)

handoff-sdc-cases: $(HANDOFF_CASE_SOURCE) $(addprefix $(HANDOFF_TILE)/sparse_tile,_func_ss.sdc _func_ff.sdc .v _ss.spef)
	mkdir -p $(HANDOFF_CASES)
	sed 's/\(-max \[expr {\$$casc_in_share \* \$$period\)}\]/\1 + 3}]/' $(HANDOFF_TILE)/sparse_tile_func_ss.sdc \
	    > $(HANDOFF_CASES)/late_casc_in.sdc
	test $$(grep -c 'casc_in_share \* $$period + 3}' $(HANDOFF_CASES)/late_casc_in.sdc) -eq 1
	$(call handoff_timing,SS,$(HANDOFF_CASES)/late_casc_in.sdc,handoff,$(HANDOFF_CASES)/late_casc_in.tsv,$(HANDOFF_CASES)/late_casc_in_timing.log)
	$(call handoff_case,late_casc_in,$(HANDOFF_CASES)/late_casc_in.tsv)
	$(call expect_failure,wrong_corner,( $(call handoff_timing,SS,$(HANDOFF_TILE)/sparse_tile_func_ff.sdc,handoff,$(HANDOFF_CASES)/wrong_corner.tsv, \
	    $(HANDOFF_CASES)/wrong_corner_timing.log) ))
	awk 'NR == 5 { $$0 = substr($$0, 1, 20) } { print }' $(HANDOFF_CASE_SOURCE) > $(HANDOFF_CASES)/cut_line.tsv
	$(call handoff_case,cut_line,$(HANDOFF_CASES)/cut_line.tsv)
	awk -F'\t' -v OFS='\t' '$$2 == "wr_" && $$3 == "hold" { $$4 = "none"; $$5 = "-"; $$6 = "-" } { print }' \
	    $(HANDOFF_CASE_SOURCE) > $(HANDOFF_CASES)/no_path.tsv
	$(call handoff_case,no_path,$(HANDOFF_CASES)/no_path.tsv)
	awk -F'\t' '$$2 != "step_"' $(HANDOFF_CASE_SOURCE) > $(HANDOFF_CASES)/lost_group.tsv
	$(call handoff_case,lost_group,$(HANDOFF_CASES)/lost_group.tsv)

# ---------------------------------------------------------------------------
# Integration guide tables
# ---------------------------------------------------------------------------
# Tables 4, 5, 6 and 11 of the guide, read from the build as it stands, so
# nothing is built first. TABLES_RUN names the run in each table.
HANDOFF_TABLES     := flow/handoff/integration_tables.py
HANDOFF_TABLES_RST := $(HANDOFF_BUILD)/integration_tables.rst

integration-tables:
	@test -n "$(TABLES_RUN)" || { echo "name the run, for example make integration-tables TABLES_RUN=S11"; exit 1; }
	mkdir -p $(HANDOFF_BUILD)
	rm -f $(HANDOFF_TABLES_RST)
	$(PYTHON_EXE) $(HANDOFF_TABLES) build --run $(TABLES_RUN) > $(HANDOFF_TABLES_RST).new \
	    || { rm -f $(HANDOFF_TABLES_RST).new; exit 1; }
	mv $(HANDOFF_TABLES_RST).new $(HANDOFF_TABLES_RST)
	@echo "wrote $(HANDOFF_TABLES_RST)"
