# ---------------------------------------------------------------------------
# sparse_tile_func.sdc   Tile constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Share of the period spent outside the tile. The same numbers hold for all
# four instances in both orientations; a rebudget changes only these lines.
set casc_in_share    0.44
set casc_out_share   0.70
set step_share       0.52
set wr_share         0.60
set control_share    0.73

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set period           943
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

# The weight macros have a typical view only, so they carry 10% either way
# at every corner.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan multiplexers select data and the macros are enabled.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low leaves the macro chip enables to the logic.
set_case_analysis 0 [get_ports test_mode]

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

# Cascade in: combinational from the pins through the 48-bit add into the
# casc_out registers, so the tile keeps the larger share.
set casc_in [get_ports {casc_in_valid casc_in_slot casc_in_data[*]}]
set_input_delay  {*}$outside -max [expr {$casc_in_share * $period}] $casc_in
set_input_delay  {*}$outside -min 0 $casc_in

# Cascade out: leaves the tile from its registers and crosses the spine
# into the partner's add.
set casc_out [get_ports {casc_out_valid casc_out_slot casc_out_data[*]}]
set_output_delay {*}$outside -max [expr {$casc_out_share * $period}] $casc_out
set_output_delay {*}$outside -min 0 $casc_out

# Step stream, captured by the port registers.
set step [get_ports {step_valid step_mode step_first step_last step_addr[*] step_data[*]}]
set_input_delay  {*}$outside -max [expr {$step_share * $period}] $step
set_input_delay  {*}$outside -min 0 $step

# Weight write, captured by the port registers.
set wr [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_input_delay  {*}$outside -max [expr {$wr_share * $period}] $wr
set_input_delay  {*}$outside -min 0 $wr

# Reset, test and status ports. They run register to register between the
# top's stations and the tile. They take the widest share because in flat
# timing the top's scan paths arrive at scan_in latest and leave scan_out
# with the longest path outside.
# scan_en and test_mode are held by the mode above and scan_in and scan_out
# carry only shift paths here, so their delays matter in the shift mode.
set control_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max [expr {$control_share * $period}] $control_in
set_input_delay  {*}$outside -min 0 $control_in

set control_out [get_ports {status_overflow status_nan scan_out[*]}]
set_output_delay {*}$outside -max [expr {$control_share * $period}] $control_out
set_output_delay {*}$outside -min 0 $control_out
