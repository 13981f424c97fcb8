# ---------------------------------------------------------------------------
# abstract.tcl   Engine LEF and one corner's timing model
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The routed tree stands, so the clock is propagated and the port delays
# count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name sparse_engine_$corner -cell_name sparse_engine $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/views_$corner.rpt
set channel [open $report w]
puts $channel [format "%-32s %8.1f ps" "mean register arrival, $corner" [mean_clock_arrival clk]]
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
