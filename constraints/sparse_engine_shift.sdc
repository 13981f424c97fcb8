# ---------------------------------------------------------------------------
# sparse_engine_shift.sdc   Engine constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port budgets (ps)
# ---------------------------------------------------------------------------
set shift_delay      3000

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set period           10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The weight macros inside the tiles have a typical view only, so they carry
# 10% either way. Where the tiles are read as abstracts the macros are not
# loaded, and their own views hold that derate already.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en is left free and timed as a data input, so that every scan
# multiplexer select and every clock gate's test enable is checked here.
# test_mode is static. It rises before a test begins and stays high through
# every shift and capture, so it is held high here as func holds it low.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $shift_delay $inputs
set_input_delay  {*}$outside -min 0            $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $shift_delay $outputs
set_output_delay {*}$outside -min 0            $outputs
