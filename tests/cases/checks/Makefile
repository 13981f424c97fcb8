# ---------------------------------------------------------------------------
# Makefile   Runs the own checks on good and bad inputs
# ---------------------------------------------------------------------------

PYTHON ?= python3
ROOT   := $(abspath ../../..)
CASES  := $(ROOT)/build/check_cases
CHECKS := $(ROOT)/signoff/checks

FLOORPLAN := $(PYTHON) $(CHECKS)/check_floorplan.py --flow $(CASES)/flow_good
AREA      := $(PYTHON) $(CHECKS)/check_utilization_channels_slvt.py --tile-lef $(CASES)/sparse_tile.lef
AREA_OK   := --tile-def $(CASES)/tile_good.def --engine-def $(CASES)/engine_good.def --netlist tile=$(CASES)/slvt_low.v
IR        := $(PYTHON) $(CHECKS)/check_ir_drop.py
FLAT      := $(PYTHON) $(CHECKS)/flat_timing_report.py \
             --tile-sdc func=constraints/sparse_tile_func.sdc --tile-sdc shift=constraints/sparse_tile_shift.sdc
FLAT_E    := tests/cases/flat_timing/run_e

# Each case: name, expected outcome, command. The log of each lies in $(CASES).
define case
	@cd $(ROOT) && if $(3) >$(CASES)/$(1).log 2>&1; then got=pass; else got=fail; fi; \
	if [ $$got = $(2) ]; then echo "ok     $(1): $(2) as expected  ($$(tail -n 1 $(CASES)/$(1).log | cut -c1-110))"; \
	else echo "WRONG  $(1): expected $(2), got $$got"; cat $(CASES)/$(1).log; exit 1; fi
endef

.PHONY: all cases check clean

all: check

cases:
	$(PYTHON) make_cases.py $(CASES)

check: cases
	$(call case,floorplan_good,pass,$(FLOORPLAN) --def $(CASES)/tile_good.def)
	$(call case,floorplan_stitched,pass,$(FLOORPLAN) --def $(CASES)/tile_stitched.def --require-chains)
	$(call case,floorplan_missing_def,fail,$(FLOORPLAN) --def $(CASES)/no_such.def)
	$(call case,floorplan_sparse,fail,$(FLOORPLAN) --def $(CASES)/tile_sparse.def)
	$(call case,floorplan_crowded,fail,$(FLOORPLAN) --def $(CASES)/tile_crowded.def)
	$(call case,floorplan_no_keep_out,fail,$(FLOORPLAN) --def $(CASES)/tile_no_keep_out.def)
	$(call case,floorplan_flipped_macro,fail,$(FLOORPLAN) --def $(CASES)/tile_flipped.def)
	$(call case,floorplan_three_rows,fail,$(FLOORPLAN) --def $(CASES)/tile_three_rows.def)
	$(call case,floorplan_north_pin,fail,$(FLOORPLAN) --def $(CASES)/tile_north_pin.def)
	$(call case,floorplan_m7_pin,fail,$(FLOORPLAN) --def $(CASES)/tile_m7_pin.def)
	$(call case,floorplan_m7_supply,fail,$(FLOORPLAN) --def $(CASES)/tile_m7_supply.def)
	$(call case,floorplan_plain_flop,fail,$(FLOORPLAN) --def $(CASES)/tile_plain_flop.def)
	$(call case,floorplan_part_stitched,fail,$(FLOORPLAN) --def $(CASES)/tile_part_stitched.def)
	$(call case,floorplan_unstitched_required,fail,$(FLOORPLAN) --def $(CASES)/tile_good.def --require-chains)
	$(call case,floorplan_flow_halo,fail,$(PYTHON) $(CHECKS)/check_floorplan.py --flow $(CASES)/flow_wide_halo --def $(CASES)/tile_good.def)
	$(call case,floorplan_no_layer_setting,fail,$(PYTHON) $(CHECKS)/check_floorplan.py --flow $(CASES)/flow_no_layers --def $(CASES)/tile_good.def)
	$(call case,area_good,pass,$(AREA) $(AREA_OK))
	$(call case,area_crowded_tile,fail,$(AREA) $(AREA_OK) --tile-def $(CASES)/tile_crowded.def)
	$(call case,area_wide_channel,fail,$(AREA) $(AREA_OK) --engine-def $(CASES)/engine_wide.def)
	$(call case,area_overlapping_tiles,fail,$(AREA) $(AREA_OK) --engine-def $(CASES)/engine_overlap.def)
	$(call case,area_slvt,fail,$(AREA) $(AREA_OK) --netlist top=$(CASES)/slvt_high.v)
	$(call case,area_missing_netlist,fail,$(AREA) $(AREA_OK) --netlist top=$(CASES)/no_such.v)
	$(call case,ir_good,pass,$(IR) --report $(CASES)/ir_tile.json --report $(CASES)/ir_engine.json)
	$(call case,ir_high,fail,$(IR) --report $(CASES)/ir_tile.json --report $(CASES)/ir_engine_high.json)
	$(call case,ir_no_report,fail,$(IR) --report $(CASES)/ir_tile.json --report $(CASES)/no_such.json)
	$(call case,ir_errored,fail,$(IR) --report $(CASES)/ir_tile.json --report $(CASES)/ir_engine_error.json)
	$(call case,ir_one_rail,fail,$(IR) --report $(CASES)/ir_tile.json --report $(CASES)/ir_engine_one_rail.json)
	$(call case,flat_run_e,fail,$(FLAT) $(FLAT_E))
	@grep -q '^share exceeded: func SS u_tile_se casc_in_ setup' $(CASES)/flat_run_e.log \
	    || { echo "WRONG  flat_run_e: u_tile_se casc_in_ is not named"; exit 1; }
	@mkdir -p $(CASES)/flat_cut && cp $(ROOT)/$(FLAT_E)/*.tsv $(CASES)/flat_cut/ && rm $(CASES)/flat_cut/shift_FF.tsv
	$(call case,flat_missing_session,fail,$(FLAT) $(CASES)/flat_cut)
	@mkdir -p $(CASES)/flat_short && cp $(ROOT)/$(FLAT_E)/*.tsv $(CASES)/flat_short/ \
	    && sed -i '5s/\t[^\t]*$$//' $(CASES)/flat_short/func_FF.tsv
	$(call case,flat_short_line,fail,$(FLAT) $(CASES)/flat_short)

clean:
	rm -rf $(CASES)
