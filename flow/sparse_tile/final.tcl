# ---------------------------------------------------------------------------
# final.tcl   Routed database, DEF, netlist and extracted timing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
set stem    [file rootname $::env(STAGE_OUT)]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports/final_placement.rpt
check_constrained $reports/final_constrained.rpt
check_macros
check_supplies $reports/final_supplies
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
puts "antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the
# database it holds.
# The layout settings keep the crosstalk terms in the database. The final
# database is kept with plain timing, from which the views, the hand-off and
# every later report read as sign-off does.
if {[llength [info commands crosstalk_terms]]} {
    crosstalk_terms off
}
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $stem.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow one's annotation.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stem.spef
}

report_corner_slacks $reports/final_timing.rpt
report_clock_skew -digits 1 >> $reports/final_timing.rpt
report_clock_skew -hold -digits 1 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.rpt

report_clock_arrivals $reports/final_clock.rpt
report_design_area
