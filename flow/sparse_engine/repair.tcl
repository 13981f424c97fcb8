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
# 15 ps from here to flat timing of the routed top. Hold keeps 3 ps on the
# top's own paths: each hold buffer on a cascade input path costs it 30 ps of
# setup, and the repair on global routes, whose estimate is closer, mends
# what this pass leaves short. With 8 ps here, release 1.3's top took 2,653
# hold buffers at this stage and its setup repair on global routes lost the
# cascade input paths' margin (trial U9b of the crosstalk closure record:
# -0.7 ps at SS after the routed ECO, against +11.5 ps with 3 ps, trial
# U9a). The tiles' pins keep 5 ps more against their zero minimum delays,
# and the setup margin 5 ps more against their shares (tile_budgets.tcl),
# so that the routed top keeps at least 10 ps on every share.
set setup_margin 20
set hold_margin  3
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
# Delay cells at u_tile_sw's cascade outputs
# ---------------------------------------------------------------------------
# Each of u_tile_sw's cascade outputs feeds two registers of the south
# station (casc_out_data and convert_data, up to 20 um apart), which are
# clocked later than the tile's registers: against the tile's zero minimum
# output delay they missed hold by 11.9 ps on this stage's estimate, and by
# about 13 ps more on global routes, where the station's clock reads 18 ps
# later. Repair then padded each register's input apart, once here and again
# on global routes, and took 2,019 cells for the 386 pins (probe P7 of the
# recovery record); each cell also took load off the tile's output and so
# shortened the view's clock-to-output. One delay cell at a pin, ahead of
# the fork, gives both registers the larger part of the delay that they
# lack; repair adds what is left. With the station taps of release 1.3 the
# south station is clocked on the top's mean, and on the routed top of run
# S11 every such path kept 19 ps of hold beyond the delay cell's own delay,
# with crosstalk, so a cell goes only where hold through the pin is short of
# the margin here.
source $::env(FLOW_COMMON)/hold_cells.tcl
set cascade_delay_cell HB4xp67_ASAP7_75t_R
set padded 0
set cascade_pins 0
foreach pin [get_pins u_tile_sw/casc_out_*] {
    incr cascade_pins
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] >= $hold_margin} continue
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.5}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_name [get_nets -of_objects $pin]] -buffer_cell $cascade_delay_cell \
        -location [list $x $y] -buffer_name cascade_delay -net_name cascade_delay
    incr padded
}
if {$cascade_pins != 386} {
    error "repair: $cascade_pins cascade outputs of u_tile_sw found, 386 expected"
}
puts "repair: delay cells at $padded of u_tile_sw's $cascade_pins cascade outputs"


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
repair_hold_with_delay_cells $hold_margin [get_ports {reg_*} -filter "direction == input"] \
    [get_ports {reg_*} -filter "direction == output"] -max_buffer_percent 30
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
