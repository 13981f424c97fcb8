# ---------------------------------------------------------------------------
# repair.tcl   Port buffers, setup and hold repair behind the tree
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/tile_budgets.tcl

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# Setup keeps 20 ps in hand, because the engine's cascade input paths lost
# 15 ps from here to flat timing of the routed top. Hold keeps 8 ps on the
# top's own paths: each hold buffer on a cascade input path costs it 30 ps of
# setup. The tiles' pins keep 5 ps more against their zero minimum delays,
# and the setup margin 5 ps more against their shares (tile_budgets.tcl),
# so that the routed top keeps at least 10 ps on every share.
set setup_margin 20
set hold_margin  8
set share_margin 5

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches meets a buffer. buffer_ports passes by inputs
# under case analysis, so test_mode gets its own by hand.
buffer_ports -inputs -outputs

set test_mode_net [get_nets -of_objects [get_ports test_mode]]
insert_buffer -net [get_name $test_mode_net] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# Repair would take a lone buffer out again.
set_dont_touch [get_cells {test_mode_buffer*}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The SDC holds the scan enable register's output, which leaves the enable's
# tree out of repair, yet its slew is held to the limit in every mode. The
# case is lifted for the length of the design repair.
set scan_enable_pin [get_pins {scan_enable_q*/QN}]
unset_case_analysis $scan_enable_pin
repair_design
set_case_analysis 1 $scan_enable_pin

# The tiles' shares join the targets once the ports are buffered.
estimate_parasitics -placement
apply_tile_budgets $::env(TILE_SDC) $reports_dir/tile_budgets_repair.rpt $share_margin $share_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent 30
remove_tile_budgets
global_connect

detailed_placement
improve_placement
global_connect

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Levels, buffers, sinks and widest fanout of the tree from the scan enable
# register.
set levels  0
set buffers 0
set sinks   0
set widest  0
set frontier [list [[[$block findInst [get_full_name [get_cells {scan_enable_q*}]]] findITerm QN] getNet]]
while {[llength $frontier]} {
    incr levels
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set frontier $next
}
set channel [open $reports_dir/scan_enable_tree.rpt w]
puts $channel [format "%-14s %8s %8s %8s %8s" source levels buffers sinks fanout]
puts $channel [format "%-14s %8d %8d %8d %8d" scan_enable_q $levels $buffers $sinks $widest]
close $channel

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports_dir/repair_placement.rpt
check_constrained $reports_dir/repair_constrained.rpt
check_supplies $reports_dir/repair_supplies

estimate_parasitics -placement
report_corner_slacks $reports_dir/repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/repair_timing.rpt

write_db  $::env(STAGE_OUT)
write_def $stage_stem.def
