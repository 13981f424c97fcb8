# ---------------------------------------------------------------------------
# sim.mk   Simulator command lines of the scan and reset checks
# ---------------------------------------------------------------------------

SIM_EXE ?= poppy

# Four states, cell timing blocks off. Each check appends its sources.
scan_shift_sim   = $(SIM_EXE) sim --top scan_shift_harness   --timescale 1ns/1ps -nospecify --seed 1
reset_xcheck_sim = $(SIM_EXE) sim --top reset_xcheck_harness --timescale 1ns/1ps -nospecify --seed 1
