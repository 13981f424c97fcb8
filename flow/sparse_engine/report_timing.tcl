# ---------------------------------------------------------------------------
# report_timing.tcl   SS timing and spine utilization of a stage
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-M7
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
set report_file $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_file.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file.paths

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ---------------------------------------------------------------------------
# Spine utilization
# ---------------------------------------------------------------------------
# The spine is the strip between the west and east tiles. Rows cut by the
# tile halos are counted as they stand.
set spine_left  0
set spine_right [$block getDieArea]
set spine_right [$spine_right xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $spine_right) - max([$box xMin], $spine_left)}]
    if {$overlap > 0} {
        set row_area [expr {$row_area + double($overlap) * [$box dy]}]
    }
}

set spine_cell_area 0.0
set other_cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cell_count
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    if {$x >= $spine_left && $x < $spine_right} {
        set spine_cell_area [expr {$spine_cell_area + $area}]
    } else {
        set other_cell_area [expr {$other_cell_area + $area}]
    }
}

set area_unit [expr {double($dbu) * $dbu}]
set channel [open $report_file w]
puts $channel [format "%-24s %10s"    "mode"               $::env(TIMING_MODE)]
puts $channel [format "wns %20.1f ps" $setup_wns]
puts $channel [format "tns %20.1f ps" $setup_tns]
puts $channel [format "%-24s %10.1f ps" "hold wns"         $hold_wns]
puts $channel [format "%-24s %10d"    "cells"              $cell_count]
puts $channel [format "%-24s %10.1f um" "spine width"      [expr {($spine_right - $spine_left) / double($dbu)}]]
puts $channel [format "%-24s %10.0f um2" "spine row area"   [expr {$row_area / $area_unit}]]
puts $channel [format "%-24s %10.0f um2" "spine cell area"  [expr {$spine_cell_area / $area_unit}]]
puts $channel [format "%-24s %10.0f um2" "channel cell area" [expr {$other_cell_area / $area_unit}]]
puts $channel [format "%-24s %10.1f %%" "spine utilization" [expr {100.0 * $spine_cell_area / $row_area}]]
close $channel

report_design_area
