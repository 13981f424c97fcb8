# ---------------------------------------------------------------------------
# final.tcl   Routed top database, DEF, netlist and extracted timing
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports_dir/final_placement.rpt
check_constrained $reports_dir/final_constrained.rpt
check_macros
check_supplies $reports_dir/final_supplies
set antennas [check_antennas -report_file $reports_dir/antenna_final.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt -verbose 0
set channel [open $reports_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $markers"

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
write_def     $stage_stem.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $stage_stem.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow one's annotation.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_stem.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_stem.spef
}

report_corner_slacks $reports_dir/final_timing.rpt
report_clock_skew -digits 1 >> $reports_dir/final_timing.rpt
report_clock_skew -hold -digits 1 >> $reports_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/final_timing.rpt

report_level_clocks $reports_dir/final_clock.rpt \
    [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]
report_design_area
