# ---------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the engine across its four tiles
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

set tiles  {u_tile_nw u_tile_ne u_tile_se u_tile_sw}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach name {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF SDC_FILE} {
    set file $::env($name)
    if {![file isfile $file] || [file size $file] == 0} {
        error "$name: $file is missing or empty"
    }
}

# ---------------------------------------------------------------------------
# Netlists of both levels
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier sparse_engine]} {
    error "sparse_engine does not link"
}

# Every tile is its netlist, not a box, and every leaf cell has a timing
# model. Taps and fill have none and are allowed.
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        error "$tile is missing or is not linked to the tile netlist"
    }
}
set physical_only {TAPCELL_* FILLER* FILLCELL_* DECAPx*}
set modelled {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
    set reference [get_property $cell ref_name]
    if {[dict exists $modelled $reference]} continue
    set known [llength [get_lib_cells -quiet */$reference]]
    foreach pattern $physical_only {
        if {[string match $pattern $reference]} {
            set known 1
        }
    }
    dict set modelled $reference $known
}
set unmodelled [dict keys [dict filter $modelled value 0]]
if {[llength $unmodelled]} {
    error "cells without a timing model: $unmodelled"
}

# A net that is read but driven by nothing means a cell or a port is lost.
# Nets that carry a tile port are driven across the tile's edge.
set port_nets {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        dict set port_nets [get_full_name $pin] 1
    }
}
set undriven {}
foreach net [get_nets -hierarchical *] {
    if {[dict exists $port_nets [get_full_name $net]]} continue
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set loaded 0
    set driven 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driven 1
            break
        }
        set loaded 1
    }
    if {$loaded && !$driven} {
        lappend undriven [get_full_name $net]
    }
}
if {[llength $undriven]} {
    error "[llength $undriven] nets are read but not driven: [lrange $undriven 0 9]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# Drivers without parasitics are counted only where their net has a load.
# The rest are unused outputs (adder carries, spare tie pins).
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "unannotated drivers with loads: [llength $unannotated] (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
    error "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Port delays count from the mean register arrival once the trees are in.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]

# ---------------------------------------------------------------------------
# Mean clock arrival of each tile
# ---------------------------------------------------------------------------
# Midway between early and late at every register of the tile, macros and
# clock gates left out, as the tile's own SDC counts its port delays.
proc mean_arrival {tile} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $tile/* $name]} continue
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $reference] || [string match ICG* $reference]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "$tile: no clocked register"
    }
    return [expr {$sum / $count}]
}

set mean {}
foreach tile $tiles {
    dict set mean $tile [mean_arrival $tile]
}

# ---------------------------------------------------------------------------
# Worst path through a set of pins
# ---------------------------------------------------------------------------
# Returns slack and the time at the tile's edge after the tile's mean clock
# arrival: the arrival for a path into the tile, the required time for a
# path out of it. Both in ps, or empty when no path is timed.
proc worst_crossing {tile side arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end   [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set outward [string match $tile/* $start]
    set edge ""
    set inside 0
    foreach point [get_property $end points] {
        set here [string match $tile/* [get_full_name [get_property $point pin]]]
        if {!$outward && $here} {
            set edge [get_property $point arrival]
            break
        }
        if {$outward && $inside && !$here} {
            set required [expr {$side eq "max" ? $slack : -$slack}]
            set edge [expr {[get_property $point arrival] + $required}]
            break
        }
        set inside $here
    }
    if {$edge ne ""} {
        set edge [expr {$edge - [dict get $::mean $tile]}]
    }
    return [list $slack [expr {$outward ? "out" : "in"}] $edge $start [get_full_name [get_property $end endpoint]]]
}

# ---------------------------------------------------------------------------
# Edge times of a port group
# ---------------------------------------------------------------------------
# Taken over every port of a group, at the first cells inside the tile, and
# counted from the tile's mean clock: for inputs the latest and the earliest
# arrival at their loads, for outputs the earliest setup and the latest hold
# required time at their drivers. These are the figures that the group's
# share and minimum delays must cover, whichever path is worst. The tile
# buffers every port next to its pin, so the wire inside the tile adds at
# most a picosecond or two.
proc edge_times {tile ports} {
    set setup ""
    set hold  ""
    set direction_of_group ""
    foreach port $ports {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} continue
        set output [expr {[get_property $port direction] eq "output"}]
        set direction_of_group [expr {$output ? "out" : "in"}]
        foreach pin [get_pins -quiet -of_objects $net] {
            set direction [get_property $pin direction]
            if {!$output && $direction eq "input"} {
                set late  [get_property $pin arrival_max]
                set early [get_property $pin arrival_min]
                if {$late ne "" && ($setup eq "" || $late > $setup)} {
                    set setup $late
                }
                if {$early ne "" && ($hold eq "" || $early < $hold)} {
                    set hold $early
                }
            }
            if {$output && $direction eq "output"} {
                set required_setup [get_property $pin required_max]
                set required_hold  [get_property $pin required_min]
                if {$required_setup ne "" && ($setup eq "" || $required_setup < $setup)} {
                    set setup $required_setup
                }
                if {$required_hold ne "" && ($hold eq "" || $required_hold > $hold)} {
                    set hold $required_hold
                }
            }
        }
    }
    set mean [dict get $::mean $tile]
    list $direction_of_group \
        [expr {$setup eq "" ? "" : $setup - $mean}] \
        [expr {$hold eq "" ? "" : $hold - $mean}]
}

# ---------------------------------------------------------------------------
# Port groups of every tile
# ---------------------------------------------------------------------------
set groups {
    casc_in_  {casc_in_valid casc_in_slot casc_in_data[*]}
    casc_out_ {casc_out_valid casc_out_slot casc_out_data[*]}
    step_     {step_*}
    wr_       {wr_*}
    status_   {status_*}
    control   {rst_n scan_en test_mode scan_in[*]}
    scan_out  {scan_out[*]}
}

set rows {}
set edges {}
foreach tile $tiles {
    dict for {group patterns} $groups {
        set pins [get_pins [lmap pattern $patterns {string cat $tile/ $pattern}]]
        set row [list $tile $group]
        foreach side {max min} {
            lappend row [worst_crossing $tile $side [list -through $pins]]
        }
        lappend rows $row
        dict set edges $tile $group [edge_times $tile $pins]
    }
}

# ---------------------------------------------------------------------------
# Cascade hops between tiles
# ---------------------------------------------------------------------------
# NW and NE, and SE and SW, face each other across the spine with no
# register between them. NE reaches SE through the spine station.
set spine_registers [get_cells -quiet {u_spine_station.*}]
if {![llength $spine_registers]} {
    error "no register of the spine station found"
}
proc cascade_pins {tile direction} {
    get_pins [list $tile/casc_${direction}_valid $tile/casc_${direction}_slot $tile/casc_${direction}_data[*]]
}

set hops [list \
    "u_tile_nw -> u_tile_ne" u_tile_ne \
        [list -through [cascade_pins u_tile_nw out] -through [cascade_pins u_tile_ne in]] \
    "u_tile_se -> u_tile_sw" u_tile_sw \
        [list -through [cascade_pins u_tile_se out] -through [cascade_pins u_tile_sw in]] \
    "u_tile_ne -> spine station" u_tile_ne \
        [list -through [cascade_pins u_tile_ne out] -to $spine_registers] \
    "spine station -> u_tile_se" u_tile_se \
        [list -from $spine_registers -through [cascade_pins u_tile_se in]]]

set hop_rows {}
foreach {name tile arguments} $hops {
    set row [list $name cascade]
    foreach side {max min} {
        lappend row [worst_crossing $tile $side $arguments]
    }
    lappend hop_rows $row
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
set hold_wns  [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]

proc column {result index format} {
    if {![llength $result] || [lindex $result $index] eq ""} {
        return [format "%8s" -]
    }
    format $format [lindex $result $index]
}

set report [open $::env(FLAT_REPORT) w]
set table  [open $::env(FLAT_TABLE) w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "Top netlist  $::env(TOP_NETLIST)"
puts $report "Top SPEF     $::env(TOP_SPEF)"
puts $report "Tile netlist $::env(TILE_NETLIST)"
puts $report "Tile SPEF    $::env(TILE_SPEF)"
puts $report [format "Period %.1f ps, unannotated loaded drivers %d" $period [llength $unannotated]]
puts $report ""
puts $report [format "%-10s %10s" instance "mean clock"]
foreach tile $tiles {
    puts $report [format "%-10s %7.1f ps" $tile [dict get $mean $tile]]
}
puts $report ""
puts $report "Edge: arrival (in) or required time (out) at the tile's edge on the worst path, after"
puts $report "the tile's mean clock. Group setup and hold: over every port of the group, the latest"
puts $report "and earliest arrival at the loads (in), or the earliest setup and latest hold required"
puts $report "time at the drivers (out), which the shares and minimum delays are judged against."
puts $report [format "%-28s %-10s %8s %4s %8s %8s %4s %8s %4s %8s %8s" \
    instance group setup way edge hold way edge side "g setup" "g hold"]
foreach row [concat $rows $hop_rows] {
    lassign $row tile group setup hold
    set extremes {"" "" ""}
    if {[dict exists $edges $tile $group]} {
        set extremes [dict get $edges $tile $group]
    }
    puts $report [format "%-28s %-10s %s %4s %s %s %4s %s %4s %s %s" $tile $group \
        [column $setup 0 %8.1f] [lindex $setup 1] [column $setup 2 %8.1f] \
        [column $hold 0 %8.1f] [lindex $hold 1] [column $hold 2 %8.1f] \
        [lindex $extremes 0] [column $extremes 1 %8.1f] [column $extremes 2 %8.1f]]
    puts $table [join [list $mode $corner $tile $group \
        [lindex $setup 0] [lindex $setup 1] [lindex $setup 2] \
        [lindex $hold 0] [lindex $hold 1] [lindex $hold 2] {*}$extremes] \t]
}
puts $table [join [list $mode $corner all overall $setup_wns - - $hold_wns - - - - -] \t]
close $table

puts $report ""
puts $report "Worst paths of each port group"
foreach row [concat $rows $hop_rows] {
    lassign $row tile group setup hold
    foreach {side result} [list setup $setup hold $hold] {
        if {![llength $result]} continue
        puts $report [format "  %-28s %-10s %-5s %8.1f  %s -> %s" $tile $group $side \
            [lindex $result 0] [lindex $result 3] [lindex $result 4]]
    }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $::env(FLAT_REPORT)

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps  %s" $mode $corner $setup_wns $hold_wns $verdict]
