# ---------------------------------------------------------------------------
# sparse_engine_func.sdc   Engine constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port budgets (ps)
# ---------------------------------------------------------------------------
# The specification's budgets, counted outside the engine.
set operand_delay    500
set result_delay     380
set weight_delay     470
set register_delay   470
set casc_in_delay    613
set casc_out_delay   613
set other_delay      470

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
# Functional mode: scan multiplexers select data and the macros are enabled.
# scan_en reaches the scan pins through one register, which passes no case
# analysis, so the register's QN is held at 1 (scan enable 0) and scan_en
# itself is timed into the register like any input.
set_case_analysis 1 [get_pins {scan_enable_q*/QN}]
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

# Operand in, north edge.
set_input_delay  {*}$outside -max $operand_delay [get_ports {op_data[*] op_valid}]
set_input_delay  {*}$outside -min 0              [get_ports {op_data[*] op_valid}]
set_output_delay {*}$outside -max $operand_delay [get_ports op_ready]
set_output_delay {*}$outside -min 0              [get_ports op_ready]

# Result out, south edge.
set_output_delay {*}$outside -max $result_delay  [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0              [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$outside -max $result_delay  [get_ports res_ready]
set_input_delay  {*}$outside -min 0              [get_ports res_ready]

# Weight load, west edge.
set_input_delay  {*}$outside -max $weight_delay  [get_ports {wl_data[*] wl_valid}]
set_input_delay  {*}$outside -min 0              [get_ports {wl_data[*] wl_valid}]
set_output_delay {*}$outside -max $weight_delay  [get_ports wl_credit]
set_output_delay {*}$outside -min 0              [get_ports wl_credit]

# Register port, south edge.
set register_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -max $register_delay $register_in
set_input_delay  {*}$outside -min 0               $register_in
set_output_delay {*}$outside -max $register_delay $register_out
set_output_delay {*}$outside -min 0               $register_out

# Cascade between abutted engines, which have no station between them.
set_input_delay  {*}$outside -max $casc_in_delay  [get_ports {casc_in_data[*] casc_in_valid}]
set_input_delay  {*}$outside -min 0               [get_ports {casc_in_data[*] casc_in_valid}]
set_output_delay {*}$outside -max $casc_out_delay [get_ports {casc_out_data[*] casc_out_valid}]
set_output_delay {*}$outside -min 0               [get_ports {casc_out_data[*] casc_out_valid}]

# Reset and test ports.
set other_in  [get_ports {rst_n scan_en test_mode scan_in[*]}]
set other_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $other_delay $other_in
set_input_delay  {*}$outside -min 0            $other_in
set_output_delay {*}$outside -max $other_delay $other_out
set_output_delay {*}$outside -min 0            $other_out
