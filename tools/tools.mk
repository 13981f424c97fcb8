# ---------------------------------------------------------------------------
# tools.mk   Commands of synthesis, layout and equivalence tools
# ---------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= laypnr
EQUIV_EXE    ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB    := tools/equiv_job.yml

# Wall-clock budget of one equivalence run, in seconds.
EQUIV_BUDGET ?= 1800

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call run_synthesis,LOG); the inputs come in SYNTH_* variables.
run_synthesis = $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1 \
                || { tail -20 $(1); exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# $(call run_layout,SCRIPT,LOG); the script ends the session itself, and an
# error in it ends the tool with a non-zero code.
# LAYOUT_SETTINGS holds the layout tool's own settings, which the stage
# loaders source after reading the database.
LAYOUT_SETTINGS := tools/layout_settings.tcl
LAYOUT_SETTINGS_FILES := $(LAYOUT_SETTINGS) tools/crosstalk_terms.tcl
# ECO_ROUTE_SETTINGS gives the IDENT ECO's detailed routing the layout
# tool's own options.
ECO_ROUTE_SETTINGS := tools/eco_route.tcl
run_layout = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 \
             || { tail -20 $(2); exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call run_equivalence,FOLDER,NETLIST,TOP,RTL,LIBS,STAGES)
# The checker refuses paths through links and inputs in its own folder, so
# FOLDER is a real path and the inputs go one level below it.
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(3) $(foreach lib,$(5),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.found $(4) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	if [ -d $(6) ]; then cp -r $(6) $(1)/in/stages; else mkdir $(1)/in/stages; fi
	sed -e 's|@TOP@|$(3)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))|" $(EQUIV_JOB) > $(1)/job.yml
	cd $(1) && status=0 && { $(EQUIV_EXE) --config job.yml > equiv.log 2>&1 || status=$$?; } && \
	    tail -3 equiv.log && exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
