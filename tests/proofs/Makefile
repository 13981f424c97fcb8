# ---------------------------------------------------------------------------
# Makefile   Proofs that surviving mutants change no port behaviour
# ---------------------------------------------------------------------------

ROOT        := $(abspath ../..)
PROOF_BUILD ?= $(ROOT)/build/proofs
SRC         := $(PROOF_BUILD)/src

.PHONY: all operand-kill operand-kill-cases drain-sources drain-count drain-count-cover drain-count-pulse clean

all: operand-kill operand-kill-cases drain-count drain-count-pulse

$(SRC):
	mkdir -p $@

# Copy of the operand mux whose zero compare of value byte i is dropped
# while stuck[i] is high. All three edits must apply.
$(SRC)/tile_operand_mux_stuck.sv: $(ROOT)/rtl/tile_operand_mux.sv | $(SRC)
	sed -e 's/^module tile_operand_mux$$/module tile_operand_mux_stuck/' \
	    -e 's/^\(  output logic  *nan\)$$/\1,\n  input  logic [SLOTS*VALUE_WORD_WIDTH\/FP8_WIDTH-1:0] stuck/' \
	    -e "s/value_nan\[index\] | (magnitude == 7'h00);/value_nan[index] | ((magnitude == 7'h00) \& ~stuck[index]);/" \
	    $< > $@
	test $$(grep -c -e 'module tile_operand_mux_stuck' -e 'stuck$$' -e '~stuck\[index\]' $@) -eq 3 \
	    || { echo "the copy of tile_operand_mux.sv did not take all three edits"; rm -f $@; exit 1; }

operand-kill: $(SRC)/tile_operand_mux_stuck.sv
	cp $(addprefix $(ROOT)/rtl/,engine_pkg.sv tile_operand_mux.sv clock_gate.sv fp8_multiplier.sv) \
	   $(ROOT)/tb/models/icg_cell.sv operand_kill_lanes.sv multiplier_pair.sv operand_kill.sby $(SRC)
	cd $(SRC) && sby -f operand_kill.sby

# Bad inputs: a copy that drops the NaN compare instead, and lanes whose
# extra loads may carry any value. Both proofs must fail on them.
BAD := $(PROOF_BUILD)/bad

operand-kill-cases: $(SRC)/tile_operand_mux_stuck.sv
	mkdir -p $(BAD)
	cp $(addprefix $(ROOT)/rtl/,engine_pkg.sv tile_operand_mux.sv clock_gate.sv fp8_multiplier.sv) \
	   $(ROOT)/tb/models/icg_cell.sv operand_kill_lanes.sv operand_kill.sby $(BAD)
	sed "s/value_nan\[index\]  = magnitude == 7'h7f;/value_nan[index]  = (magnitude == 7'h7f) \& ~stuck[index];/" \
	    $(SRC)/tile_operand_mux_stuck.sv > $(BAD)/tile_operand_mux_stuck.sv
	sed 's/assume (!extra || value\[6:0\] == 7.h00);/assume (1);/' multiplier_pair.sv > $(BAD)/multiplier_pair.sv
	! cmp -s $(SRC)/tile_operand_mux_stuck.sv $(BAD)/tile_operand_mux_stuck.sv
	! cmp -s multiplier_pair.sv $(BAD)/multiplier_pair.sv
	cd $(BAD) && for task in lanes multiplier; do \
	    { sby -f operand_kill.sby $$task > $$task.log 2>&1; status=$$?; }; \
	    if [ $$status -eq 2 ]; then echo "ok     operand_kill $$task: an assertion failed, as expected"; \
	    else echo "WRONG  operand_kill $$task: sby ended with $$status"; exit 1; fi; \
	done

# Bounded from reset, with every reset at least two edges long
DRAIN_RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/sparse_engine.json'))['files']))"))
DRAIN_SV  := macro_stubs.sv $(DRAIN_RTL) drain_empty_check.sv drain_count_top.sv

# $(call drain_netlist,OUT,DEFINES): flattened engine with its checks, gates as enables
define drain_netlist
	yosys -q -l $(SRC)/$(1).log -p "read_slang $(2) --top drain_count_top $(DRAIN_SV); \
	    prep -top drain_count_top -flatten; write_json $(SRC)/$(1)_gated.json"
	python3 gate_to_enable.py $(SRC)/$(1)_gated.json $(SRC)/$(1).json
endef

$(SRC)/drain_count.json: $(DRAIN_SV) gate_to_enable.py | $(SRC)
	$(call drain_netlist,drain_count,)

$(SRC)/drain_pulse.json: $(DRAIN_SV) gate_to_enable.py | $(SRC)
	$(call drain_netlist,drain_pulse,-D ONE_EDGE_RESETS)

drain-sources: $(SRC)/drain_count.json $(SRC)/drain_pulse.json
	cp drain_count.sby $(SRC)

drain-count: drain-sources
	cd $(SRC) && sby -f drain_count.sby bmc

drain-count-cover: drain-sources
	cd $(SRC) && sby -f drain_count.sby cover

# Resets of a single edge too. Before the spine was held in reset one edge
# longer for them, a beat reached tiles that had just been reset, and this
# check failed at cycle 24.
drain-count-pulse: drain-sources
	cd $(SRC) && sby -f drain_count.sby pulse

clean:
	rm -rf $(PROOF_BUILD)
