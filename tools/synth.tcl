# ---------------------------------------------------------------------------
# synth.tcl   gatesyn script for the hardened tile
# ---------------------------------------------------------------------------
# Run as gatesyn tools/synth.tcl. The inputs come from the environment that
# the Makefile's synthesis rule sets.

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells first, since the first file sets the time unit; the macros'
# typical views come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

# The make file's list bars DFFHQx4 among others: it has Q and no SDFH twin,
# so scan insertion could not swap it.
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_design_rules -same_polarity
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
set_layout_estimate -figures {latency 0}
synthesize -stages $out_dir/stages

report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_design_area      > $out_dir/reports/synth_area.rpt
report_checks -path_count 20 > $out_dir/reports/synth_checks.rpt
report_estimate         > $out_dir/reports/synth_estimate.rpt
report_wns              > $out_dir/reports/synth_wns.rpt
report_tns             >> $out_dir/reports/synth_wns.rpt

write_netlist -flat $out_dir/synth.v
