# ---------------------------------------------------------------------------
# clock_report.tcl   Clock arrivals of the top against the tiles' registers
# ---------------------------------------------------------------------------
# A tile's registers are clocked at the arrival on its clk pin plus the
# clock tree delay inside it, which its view gives as min_clock_tree_path
# and max_clock_tree_path against the slew at the pin.

# ---------------------------------------------------------------------------
# Tile view
# ---------------------------------------------------------------------------
# Rising clock tree delays {min max} of the view's clk pin at a slew, read
# from the tables and interpolated along the slew axis.
proc tile_tree_delays {lib_file slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel

    set axes [dict create]
    foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {index_1\s*\("([^"]*)"\)} $body -> index]} {
            dict set axes $name [split [string map {" " ""} $index] ,]
        }
    }

    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "tile_tree_delays: $lib_file has no clk pin"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0} {
            error "tile_tree_delays: $lib_file has no $kind on clk"
        }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "tile_tree_delays: no cell_rise table for $kind in $lib_file"
        }
        set slews  [dict get $axes $template]
        set values [split [string map {" " ""} $values] ,]
        set delay  [lindex $values end]
        for {set i 0} {$i < [llength $slews] - 1} {incr i} {
            set low  [lindex $slews $i]
            set high [lindex $slews [expr {$i + 1}]]
            if {$slew <= $high || $i == [llength $slews] - 2} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set share [expr {min(max($share, 0.0), 1.0)}]
                set first [lindex $values $i]
                set delay [expr {$first + $share * ([lindex $values [expr {$i + 1}]] - $first)}]
                break
            }
        }
        lappend delays $delay
    }
    return $delays
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Early and late rising arrival {early late} of the clock at a pin.
proc rising_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "rising_arrival: no rising clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Middle of a tile's register clock arrival at a corner: the clk pin's early
# and late arrival plus the view's clock tree delay at the pin's slew.
proc tile_register_middle {tile corner lib_file} {
    set pin [get_pins $tile/clk]
    lassign [rising_arrival $pin $corner] early late
    set slew [get_property $pin slew_max_rise]
    lassign [tile_tree_delays $lib_file $slew] tree_min tree_max
    expr {($early + $tree_min + $late + $tree_max) / 2.0}
}

# Clock pins of the top's registers that start or end a port path.
proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
    set clock_pins {}
    foreach name [dict keys $instances] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
            lappend clock_pins $pin
        }
    }
    return $clock_pins
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# LIBS maps each corner to the tile view read for it. The limit is the
# specification's for port registers, in ps from the mean.
proc report_level_clocks {report libs {limit 30.0}} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend tiles [$inst getName]
        }
    }
    set port_pins [port_register_clock_pins]

    set channel [open $report w]
    puts $channel [format "%-6s %10s %10s %10s %10s %10s" \
        corner "top mean" "port regs" earliest latest "over limit"]
    set rows {}
    foreach corner [dict keys $libs] {
        set mean [mean_clock_arrival clk $corner]
        set offsets {}
        set over 0
        foreach pin $port_pins {
            lassign [rising_arrival $pin $corner] early late
            set offset [expr {($early + $late) / 2.0 - $mean}]
            lappend offsets $offset
            if {abs($offset) > $limit} {
                incr over
            }
        }
        set offsets [lsort -real $offsets]
        puts $channel [format "%-6s %10.1f %10d %+10.1f %+10.1f %10d" \
            $corner $mean [llength $port_pins] [lindex $offsets 0] [lindex $offsets end] $over]

        foreach name $tiles {
            set pin [get_pins $name/clk]
            lassign [rising_arrival $pin $corner] early late
            set slew [get_property $pin slew_max_rise]
            lassign [tile_tree_delays [dict get $libs $corner] $slew] tree_min tree_max
            set first [expr {$early + $tree_min}]
            set last  [expr {$late + $tree_max}]
            set middle [expr {($first + $last) / 2.0}]
            lappend rows [format "%-10s %-6s %6.1f:%-6.1f %6.1f:%-6.1f %6.1f:%-6.1f %+8.1f" \
                $name $corner $early $late $tree_min $tree_max $first $last [expr {$middle - $mean}]]
        }
    }
    puts $channel ""
    puts $channel [format "%-10s %-6s %-13s %-13s %-13s %8s" \
        tile corner "pin" "inside" "registers" "vs mean"]
    foreach row $rows {
        puts $channel $row
    }
    puts $channel ""
    puts $channel "Port registers over $limit ps from the mean are counted; the tiles' registers"
    puts $channel "are the pin arrival plus the view's clock tree delay, early to late."
    close $channel

    set channel [open $report]
    puts [read $channel]
    close $channel
}

# ---------------------------------------------------------------------------
# Tree size and the spread of all registers
# ---------------------------------------------------------------------------
# The tree's size is its clock buffers and inverters; the spread of all
# registers runs from the earliest to the latest register clock pin of the
# top, (early + late) / 2, at each corner. Clock gates are no registers
# here. The latest and earliest registers are listed with the clock cell
# that drives each, so that an outlier's branch can be read.
proc clock_cell_of {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return "-"
    }
    return "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
}

proc report_register_spread {report corners {listed 8}} {
    set block [ord::get_db_block]
    set buffers 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            continue
        }
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
        lappend pins $pin
    }
    if {![llength $pins]} {
        error "report_register_spread: no register clock pins"
    }
    set channel [open $report w]
    puts $channel [format "clock buffers and inverters: %d; clock gates: %d; registers: %d" $buffers $gates [llength $pins]]
    foreach corner $corners {
        set arrivals {}
        set sum 0.0
        foreach pin $pins {
            lassign [rising_arrival $pin $corner] early late
            set middle [expr {($early + $late) / 2.0}]
            lappend arrivals [list $middle [get_full_name $pin] $pin]
            set sum [expr {$sum + $middle}]
        }
        set mean [expr {$sum / [llength $pins]}]
        set arrivals [lsort -real -index 0 $arrivals]
        set first [lindex $arrivals 0 0]
        set last  [lindex $arrivals end 0]
        puts $channel ""
        puts $channel [format "%s: mean %.1f ps, from the mean %+.1f..%+.1f ps, spread %.1f ps" \
            $corner $mean [expr {$first - $mean}] [expr {$last - $mean}] [expr {$last - $first}]]
        puts $channel "  latest:"
        foreach item [lrange [lreverse $arrivals] 0 [expr {$listed - 1}]] {
            lassign $item middle name pin
            puts $channel [format "    %+7.1f  %-56s %s" [expr {$middle - $mean}] $name [clock_cell_of $pin]]
        }
        puts $channel "  earliest:"
        foreach item [lrange $arrivals 0 [expr {$listed - 1}]] {
            lassign $item middle name pin
            puts $channel [format "    %+7.1f  %-56s %s" [expr {$middle - $mean}] $name [clock_cell_of $pin]]
        }
    }
    close $channel
}
