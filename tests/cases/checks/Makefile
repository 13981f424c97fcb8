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

clean:
	rm -rf $(CASES)
