# ---------------------------------------------------------------------------
# clock_trunk.tcl   Planned trunk and taps of the top's clock
# ---------------------------------------------------------------------------
# The top's clock enters at clk on the north edge of the spine. A root
# buffer beside the pin drives a trunk of two levels down the middle of the
# spine (split_trunk), which feeds one tap for each station of the spine
# and one for each tile's clk pin. Every register and clock gate of a station hangs on its
# station's tap, and the tree builder clusters the leaves below each tap
# alone. The structure follows the design's stations, so that the tree's
# size follows their sinks, not a search over the builder's settings.
# Registers of the top level itself and stations with fewer than
# trunk_least sinks join the station whose tap is nearest.

set trunk_least      40
set trunk_root_cell  BUFx24_ASAP7_75t_L
set trunk_tap_cell   BUFx16f_ASAP7_75t_L
set trunk_segment_cell BUFx16f_ASAP7_75t_L
set trunk_tile_cell  BUFx12f_ASAP7_75t_L
set trunk_tiles      {u_tile_nw u_tile_ne u_tile_se u_tile_sw}
set trunk_delay_limit 12
set trunk_balance_limit 10.0
set trunk_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_tap_cells  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc trunk_um {value} {
    expr {round($value * $::dbu)}
}

proc trunk_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------
# The spine lies between the west and the east tiles, over the whole height
# of the core.
proc station_of {name} {
    set first [lindex [split $name .] 0]
    if {[string match u_* $first]} {
        return $first
    }
    return top
}

proc build_clock_trunk {report} {
    set block $::block
    set west_edge [[[$block findInst u_tile_nw] getBBox] xMax]
    set east_edge [[[$block findInst u_tile_ne] getBBox] xMin]
    set core      [$block getCoreArea]
    set spine_x   [expr {($west_edge + $east_edge) / 2}]

    set clock_port [$block findBTerm clk]
    set clock_net  [$clock_port getNet]
    set port_box   [$clock_port getBBox]
    set sinks      {}
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend sinks $iterm
    }

    # Root beside the pin, trunk down the spine
    set trunk [trunk_net clk_trunk]
    set root_y [expr {[$core yMax] - [trunk_um 2.0]}]
    trunk_buffer clk_trunk_root $::trunk_root_cell [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $root_y \
        $clock_net $trunk

    # Stations and the middle of their sinks
    set members {}
    foreach iterm $sinks {
        dict lappend members [station_of [[$iterm getInst] getName]] $iterm
    }
    set centers {}
    dict for {station iterms} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centers $station [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
    }

    # Small stations and the top's own registers join the nearest large one
    set taps [lsort [lmap station [dict keys $members] {
        if {$station ne "top" && [llength [dict get $members $station]] >= $::trunk_least} {set station} else continue
    }]]
    if {![llength $taps]} {
        error "clock trunk: no station with $::trunk_least sinks or more"
    }
    set assigned {}
    dict for {station iterms} $members {
        foreach iterm $iterms {
            if {$station in $taps} {
                dict lappend assigned $station $iterm
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach tap $taps {
                lassign [dict get $centers $tap] tap_x tap_y
                set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $tap
                    set best_distance $distance
                }
            }
            dict lappend assigned $best $iterm
        }
    }

    # One tap for each station, in the spine at the height of its sinks
    set tap_nets {}
    foreach station $taps {
        set net [trunk_net clk_tap_$station]
        lassign [dict get $centers $station] x y
        trunk_buffer clk_tap_buffer_$station $::trunk_tap_cell $spine_x $y $trunk $net
        foreach iterm [dict get $assigned $station] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets $net
    }

    # Tile taps in the spine beside each tile's clk pin
    foreach tile $::trunk_tiles {
        set pin  [$block findITerm $tile/clk]
        set box  [$pin getBBox]
        set x    [expr {[$box xMin] < $spine_x ? [$box xMax] + [trunk_um 4.0] : [$box xMin] - [trunk_um 6.0]}]
        set net  [trunk_net clk_tile_$tile]
        trunk_buffer clk_tile_tap_$tile $::trunk_tile_cell $x [$box yMin] $trunk $net
        $pin disconnect
        $pin connect $net
    }

    split_trunk $trunk $spine_x

    foreach iterm [$clock_net getITerms] {
        if {[[$iterm getInst] getName] ne "clk_trunk_root"} {
            error "clock trunk: [[$iterm getInst] getName] is still on clk"
        }
    }

    set channel [open $report w]
    puts $channel [format "%-32s %10s %10s %8s" tap "x um" "y um" sinks]
    foreach station $taps {
        set inst [$block findInst clk_tap_buffer_$station]
        lassign [$inst getLocation] x y
        puts $channel [format "%-32s %10.2f %10.2f %8d" clk_tap_buffer_$station \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [llength [dict get $assigned $station]]]
    }
    foreach tile $::trunk_tiles {
        set inst [$block findInst clk_tile_tap_$tile]
        lassign [$inst getLocation] x y
        puts $channel [format "%-32s %10.2f %10.2f %8d" clk_tile_tap_$tile \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] 1]
    }
    close $channel
    return [lmap net $tap_nets {$net getName}]
}

# ---------------------------------------------------------------------------
# Trunk in two levels
# ---------------------------------------------------------------------------
# One trunk net from the root to every tap ran 150 um down the spine with
# 60 fF on it, and its wire gave the southern taps 26 ps more at SS and
# 24 ps more at FF than the northern ones. The northern stations made that
# up with buffers, whose delay shrinks to about 0.63 of itself at FF, so
# stations balanced at SS stood up to 10 ps apart at FF. The root now drives
# one buffer at the middle of the taps' height, which drives a buffer at the
# middle of the northern taps and one at the middle of the southern taps;
# each tap hangs on its half's buffer. Every tap then lies behind the same
# three cells and about the same length of wire, and the buffers in front
# of the earlier taps balance cells against cells.
proc split_trunk {trunk spine_x} {
    set taps {}
    foreach iterm [$trunk getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq "clk_trunk_root"} continue
        lappend taps $inst
    }
    set heights [lmap inst $taps {lindex [$inst getLocation] 1}]
    set middle [expr {([tcl::mathfunc::max {*}$heights] + [tcl::mathfunc::min {*}$heights]) / 2}]

    set mid_net [trunk_net clk_trunk_middle]
    trunk_buffer clk_trunk_buffer_middle $::trunk_segment_cell $spine_x $middle $trunk $mid_net
    foreach half {north south} {
        set members [lmap inst $taps {
            set y [lindex [$inst getLocation] 1]
            if {($half eq "north") == ($y >= $middle)} {set inst} else continue
        }]
        if {![llength $members]} {
            error "clock trunk: no tap in the $half half"
        }
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
        }
        set net [trunk_net clk_trunk_$half]
        trunk_buffer clk_trunk_buffer_$half $::trunk_segment_cell $spine_x [expr {round($sum / [llength $members])}] $mid_net $net
        foreach inst $members {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $net
        }
    }
}

# Nets behind the top's clock gates, which the tree builder builds only
# where they are named.
proc gated_clock_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# ---------------------------------------------------------------------------
# Stations against each other
# ---------------------------------------------------------------------------
# The builder balances the tree below each tap on its own, and stations
# with more sinks or clock gates get more levels. Buffers in front of the
# earlier taps bring each station's mean register arrival to the latest
# station's, so that paths between stations see no more skew than paths
# within one. The clock nets carry their routing rules by then, which move
# the estimated arrivals by up to 45 ps.
#
# Both corners are judged. Balanced at SS alone on one trunk net, the north
# station stood 0.4 ps before the south station at SS and 9.8 ps before it
# at FF (release 1.4's placement), and the port registers' spread at FF
# moved by 26% between two placements while at SS it moved by 14%. Whole
# buffers go in while at least one more fits into what is missing at SS;
# then the tap buffer and the last two delay buffers, slow cells among
# them, are sized in turn to what leaves the least distance from the
# latest station at the worse of SS and FF.
proc tap_clock_pins {net_name} {
    set pins {}
    set frontier [list [$::block findNet $net_name]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match INV* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins "[$inst getName]/CLK"
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Mean late rising arrival of the pins at one corner.
proc tap_mean_arrival {pins corner} {
    set sum 0.0
    foreach name $pins {
        lassign [rising_arrival [get_pins $name] $corner] early late
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $pins]}
}

# {SS FF} distance of the pins' mean from the latest station's, in ps;
# positive when the station is clocked after the latest.
proc tap_offsets {pins latest} {
    estimate_parasitics -placement
    lassign $latest latest_ss latest_ff
    list [expr {[tap_mean_arrival $pins ss] - $latest_ss}] [expr {[tap_mean_arrival $pins ff] - $latest_ff}]
}

proc tap_cost {offsets} {
    tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]
}

proc balance_taps {tap_nets report} {
    estimate_parasitics -placement
    set means {}
    foreach net $tap_nets {
        set pins [tap_clock_pins $net]
        if {![llength $pins]} {
            error "clock trunk: no registers below $net"
        }
        dict set means $net [list $pins [tap_mean_arrival $pins ss] [tap_mean_arrival $pins ff]]
    }
    # The station clocked last at SS is the reference and takes no buffer.
    set reference [lindex $tap_nets 0]
    foreach net $tap_nets {
        if {[lindex [dict get $means $net] 1] > [lindex [dict get $means $reference] 1]} {
            set reference $net
        }
    }
    set latest [lrange [dict get $means $reference] 1 2]

    set unbalanced {}
    set channel [open $report a]
    puts $channel ""
    puts $channel "Reference: [string map {clk_tap_ clk_tap_buffer_} $reference], mean register arrival [format {%.1f ps at SS, %.1f ps at FF} {*}$latest]"
    puts $channel [format "%-32s %8s %8s %8s %8s %-20s %8s %8s" tap registers "SS bef" "FF bef" buffers "tap cell" "SS aft" "FF aft"]
    foreach net $tap_nets {
        lassign [dict get $means $net] pins before_ss before_ff
        set tap  [$::block findInst [string map {clk_tap_ clk_tap_buffer_} $net]]
        set before [list [expr {$before_ss - [lindex $latest 0]}] [expr {$before_ff - [lindex $latest 1]}]]
        set offsets $before
        set added 0
        set last_step ""
        if {$net ne $reference} {
            while {$added < $::trunk_delay_limit && -[lindex $offsets 0] >= 8.0
                   && ($last_step eq "" || -[lindex $offsets 0] >= $last_step)} {
                lassign [$tap getLocation] x y
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$tap getName]/A] \
                    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 1.0}]] \
                    -buffer_name [$tap getName]_delay -net_name [$tap getName]_delay
                apply_clock_rules clk $::reports_dir/clock_rules.rpt
                incr added
                set now [tap_offsets $pins $latest]
                set last_step [expr {[lindex $now 0] - [lindex $offsets 0]}]
                if {$last_step <= 0.0} {
                    error "clock trunk: a buffer before [$tap getName] added no delay"
                }
                set offsets $now
            }

            # The tap buffer and the last two delay buffers are sized in
            # turn, twice round, each to the cell that leaves the least
            # distance at the worse of the two corners.
            set chain [lsort -dictionary [lmap cell [get_cells -quiet [$tap getName]_delay*] {get_full_name $cell}]]
            set sized [list [list [$tap getName] $::trunk_tap_cells]]
            foreach name [lrange $chain end-1 end] {
                lappend sized [list $name $::trunk_trim_cells]
            }
            foreach round {1 2} {
                foreach item $sized {
                    lassign $item name masters
                    set best ""
                    foreach master $masters {
                        replace_cell [get_cells $name] $master
                        set cost [tap_cost [tap_offsets $pins $latest]]
                        if {$best eq "" || $cost < $best} {
                            set best $cost
                            set chosen $master
                        }
                    }
                    replace_cell [get_cells $name] $chosen
                }
            }
            set offsets [tap_offsets $pins $latest]
        }
        puts $channel [format "%-32s %8d %+8.1f %+8.1f %8d %-20s %+8.1f %+8.1f" [$tap getName] [llength $pins] \
            {*}$before $added [[$tap getMaster] getName] {*}$offsets]
        if {[tap_cost $offsets] > $::trunk_balance_limit} {
            lappend unbalanced "[$tap getName] [format {%+.1f ps at SS, %+.1f ps at FF} {*}$offsets]"
        }
    }
    puts $channel ""
    puts $channel "Mean late register arrival below each tap against the reference's, SS and FF, in ps,"
    puts $channel "before and after its delay buffers; the tap cell is the one chosen in the sizing."
    close $channel
    if {[llength $unbalanced]} {
        error "clock trunk: taps beyond $::trunk_balance_limit ps of the latest: [join $unbalanced {, }]"
    }
}

# ---------------------------------------------------------------------------
# Port registers' leaves on the mean
# ---------------------------------------------------------------------------
# The port budgets count from the top's mean register arrival, and the
# builder leaves its leaves within its skew bound of one another, not of the
# mean. With the trunk in two levels and the stations balanced at both
# corners, the port registers still stood from -9.8 to +9.6 ps of the mean
# on two placements, a few leaves at each end, so the port registers'
# spread followed whichever leaf came out furthest. Every leaf
# that clocks a port register further than leaf_window from the mean at SS
# or FF is sized, among the buffers in leaf_cells, to the cell that brings
# its port registers nearest to the mean at the worse corner, and a leaf
# that sizing leaves early gets a delay buffer in front, one left late is
# fed one level up (trim_leaf). No
# register moves from one leaf to another and no leaf leaves its tap's or
# its clock gate's tree.
set leaf_window 5.0
set leaf_cells  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                 BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                 BUFx24_ASAP7_75t_L}

# Offsets {SS FF} of the pins' clock arrivals from the means, worst first:
# the pin furthest from the mean at either corner sets the cost.
proc leaf_cost {pins means} {
    set cost 0.0
    set worst {0.0 0.0}
    foreach pin $pins {
        set offsets {}
        foreach corner {ss ff} {
            lassign [rising_arrival $pin $corner] early late
            lappend offsets [expr {($early + $late) / 2.0 - [dict get $means $corner]}]
        }
        set here [tap_cost $offsets]
        if {$here >= $cost} {
            set cost $here
            set worst $offsets
        }
    }
    list $cost {*}$worst
}

proc leaf_best_cell {inst pins means} {
    set best ""
    foreach master $::leaf_cells {
        replace_cell $inst $master
        set cost [lindex [leaf_cost $pins $means] 0]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set chosen $master
        }
    }
    replace_cell $inst $chosen
    return $chosen
}

# A delay buffer in front of a leaf, its input on NET; returns the buffer.
proc leaf_delay_buffer {name} {
    lassign [[$::block findInst $name] getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/A] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 0.5}]] \
        -buffer_name ${name}_trim -net_name ${name}_trim]
    estimate_parasitics -placement
    return $buffer
}

# One leaf outside the window: sized; if still early at both corners, a
# delay buffer in front, and both sized again; if still late at both
# corners, fed one level up (leaf_up).
proc trim_leaf {name pins means} {
    set inst [get_cells $name]
    set cell [leaf_best_cell $inst $pins $means]
    lassign [leaf_cost $pins $means] after after_ss after_ff
    set action "sized"
    if {$after > $::leaf_window && $after_ss < 0.0 && $after_ff < 0.0} {
        set buffer [leaf_delay_buffer $name]
        leaf_best_cell $buffer $pins $means
        set cell [leaf_best_cell $inst $pins $means]
        set action "delay [get_property $buffer ref_name]"
    } elseif {$after > $::leaf_window && $after_ss > 0.0 && $after_ff > 0.0} {
        lassign [leaf_up $name $pins $means $after] moved delay
        if {$moved} {
            set cell [get_property $inst ref_name]
            set action "up, delay $delay"
        }
    }
    list $cell $action
}

# A late leaf fed from its parent's input through a delay buffer. The move
# loads the parent's input net, so it is kept only where the leaf comes
# nearer the mean and no other port register below that net ends further
# from it than the window or than it stood.
proc leaf_up {name pins means cost} {
    set inst   [$::block findInst $name]
    set input  [$inst findITerm A]
    set feed   [$input getNet]
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]
        || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        return {0 -}
    }
    set upper  [[[$parent getInst] findITerm A] getNet]
    set others {}
    foreach pin [tap_clock_pins [$upper getName]] {
        if {[lsearch -exact $pins [get_pins $pin]] < 0 && [dict exists $::leaf_sample_pins $pin]} {
            lappend others [get_pins $pin]
        }
    }
    set others_before [expr {[llength $others] ? [lindex [leaf_cost $others $means] 0] : 0.0}]
    set was [get_property [get_cells $name] ref_name]

    $input disconnect
    $input connect $upper
    set buffer [leaf_delay_buffer $name]
    leaf_best_cell $buffer $pins $means
    leaf_best_cell [get_cells $name] $pins $means
    set others_after [expr {[llength $others] ? [lindex [leaf_cost $others $means] 0] : 0.0}]
    if {[lindex [leaf_cost $pins $means] 0] < $cost && $others_after <= max($::leaf_window, $others_before)} {
        return [list 1 [get_property $buffer ref_name]]
    }

    # Back on its parent, without the delay buffer
    set odb_buffer [$::block findInst [get_full_name $buffer]]
    set trim_net [[$odb_buffer findITerm Y] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $odb_buffer
    odb::dbNet_destroy $trim_net
    replace_cell [get_cells $name] $was
    estimate_parasitics -placement
    return {0 -}
}

# Leaf buffers and the register clock pins that judge each: every port
# register on the leaf and up to four others, spread over its loads.
proc register_leaves {} {
    set ports {}
    foreach pin [port_register_clock_pins] {
        dict set ports [get_full_name $pin] 1
    }
    set leaves {}
    set ::leaf_sample_pins {}
    foreach inst [$::block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set port_pins {}
        set other_pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set load [$iterm getInst]
            if {![string match *DF* [[$load getMaster] getName]]} continue
            set name "[$load getName]/CLK"
            if {[dict exists $ports $name]} {
                lappend port_pins $name
            } else {
                lappend other_pins $name
            }
        }
        if {![llength $port_pins] && ![llength $other_pins]} continue
        set other_pins [lsort $other_pins]
        set count [llength $other_pins]
        set step [expr {max(1, $count / 4)}]
        for {set i 0} {$i < $count && $i < 4 * $step} {incr i $step} {
            lappend port_pins [lindex $other_pins $i]
        }
        set pins [lmap name $port_pins {get_pins $name}]
        foreach name $port_pins {
            dict set ::leaf_sample_pins $name 1
        }
        dict set leaves [$inst getName] $pins
    }
    return $leaves
}

proc trim_leaves {report} {
    estimate_parasitics -placement
    set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]

    set channel [open $report w]
    puts $channel [format "Means: %.1f ps at SS, %.1f ps at FF; window %.1f ps" [dict get $means ss] [dict get $means ff] $::leaf_window]
    puts $channel [format "%-4s %-48s %5s %-20s %8s %8s %-20s %-28s %8s %8s" pass leaf ports "cell before" "SS bef" "FF bef" "cell after" "action" "SS aft" "FF aft"]
    # A leaf's change moves its siblings and the mean a little, so further
    # passes, each against the means that then stand, take the leaves that
    # the one before pushed out, until none is left or four passes ran.
    set trimmed 0
    foreach pass {1 2 3 4} {
        estimate_parasitics -placement
        set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
        set leaves [register_leaves]
        set changed 0
        foreach name [lsort [dict keys $leaves]] {
            set pins [dict get $leaves $name]
            lassign [leaf_cost $pins $means] before before_ss before_ff
            if {$before <= $::leaf_window} continue
            set was [get_property [get_cells $name] ref_name]
            lassign [trim_leaf $name $pins $means] cell action
            lassign [leaf_cost $pins $means] after after_ss after_ff
            incr trimmed
            incr changed
            puts $channel [format "%-4d %-48s %5d %-20s %+8.1f %+8.1f %-20s %-28s %+8.1f %+8.1f" $pass $name [llength $pins] \
                $was $before_ss $before_ff $cell $action $after_ss $after_ff]
        }
        if {!$changed} break
    }

    # Every port leaf against the means that now stand
    estimate_parasitics -placement
    set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
    set leaves [register_leaves]
    set outside {}
    foreach name [lsort [dict keys $leaves]] {
        lassign [leaf_cost [dict get $leaves $name] $means] cost cost_ss cost_ff
        if {$cost > $::leaf_window} {
            lappend outside [format "%s %+.1f/%+.1f" $name $cost_ss $cost_ff]
        }
    }
    puts $channel ""
    puts $channel "Changes: $trimmed. Register leaves: [dict size $leaves]; outside the window at the end: [llength $outside]"
    foreach item $outside {
        puts $channel "  $item ps (SS/FF)"
    }
    puts $channel "Offsets are those of the leaf's judged register furthest from the mean at either corner,"
    puts $channel "(early + late) / 2 - mean, in ps."
    close $channel
}

# ---------------------------------------------------------------------------
# Clock gates against the mean
# ---------------------------------------------------------------------------
# The builder balances the tree below a tap with each clock gate as one
# sink, not knowing the depth of the tree behind the gate. A gate whose
# registers spread over the south edge took three levels of long wires, and
# its 384 registers stood 4 to 29 ps after the mean at the clock-tree stage
# of one placement, where feeding its leaves one level up each, as a first
# version of the leaf trim did, loaded their common net and left them all
# 16 to 28 ps late. Each gate whose registers' mean lies more than
# leaf_window from the top's mean at SS or FF is now moved as a whole: a
# late gate is fed from the input of the buffer that drives it, an early one
# keeps its net, and either gets a delay buffer in front of its clock pin,
# sized to the cell that leaves the least distance at the worse corner. The
# change is kept only where the gate comes nearer the mean.
proc gate_offsets {pins means} {
    set offsets {}
    foreach corner {ss ff} {
        set sum 0.0
        foreach pin $pins {
            lassign [rising_arrival [get_pins $pin] $corner] early late
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        lappend offsets [expr {$sum / [llength $pins] - [dict get $means $corner]}]
    }
    return $offsets
}

# The gates' names hold escaped brackets, which a net name in a SPEF may
# not, so the buffer and its net take plain names.
proc gate_delay_buffer {gate} {
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 0.5}]] \
        -buffer_name clk_gate_trim -net_name clk_gate_trim_net]
    estimate_parasitics -placement
    return [$::block findInst [get_full_name $buffer]]
}

proc balance_gates {report} {
    estimate_parasitics -placement
    set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
    set channel [open $report w]
    puts $channel [format "Means: %.1f ps at SS, %.1f ps at FF; window %.1f ps" [dict get $means ss] [dict get $means ff] $::leaf_window]
    puts $channel [format "%-44s %6s %8s %8s %-10s %-20s %8s %8s" gate registers "SS bef" "FF bef" action "delay buffer" "SS aft" "FF aft"]
    set gates [lsort [lmap inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {$inst getName} else continue
    }]]
    foreach name $gates {
        set gate [$::block findInst $name]
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set pins [tap_clock_pins [$output getName]]
        if {![llength $pins]} continue
        set before [gate_offsets $pins $means]
        if {[tap_cost $before] <= $::leaf_window} continue
        lassign $before before_ss before_ff
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set action ""
        if {$before_ss > 0.0 && $before_ff > 0.0} {
            set parent [$feed getFirstOutput]
            if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
            $clock_pin disconnect
            $clock_pin connect [[[$parent getInst] findITerm A] getNet]
            set action up
        } elseif {$before_ss < 0.0 && $before_ff < 0.0} {
            set action delay
        } else {
            continue
        }
        set buffer [gate_delay_buffer $gate]
        set best ""
        foreach master $::trunk_trim_cells {
            replace_cell [get_cells [$buffer getName]] $master
            set cost [tap_cost [gate_offsets $pins $means]]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set chosen $master
            }
        }
        if {$best < [tap_cost $before]} {
            replace_cell [get_cells [$buffer getName]] $chosen
        } else {
            # Back as it was
            set trim_net [[$buffer findITerm Y] getNet]
            $clock_pin disconnect
            $clock_pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $trim_net
            set action "kept"
            set chosen "-"
        }
        estimate_parasitics -placement
        puts $channel [format "%-44s %6d %+8.1f %+8.1f %-10s %-20s %+8.1f %+8.1f" $name [llength $pins] \
            $before_ss $before_ff $action $chosen {*}[gate_offsets $pins $means]]
    }
    puts $channel ""
    puts $channel "Mean clock arrival, (early + late) / 2, of the registers behind each gate against the"
    puts $channel "top's mean register arrival, in ps, for gates that stood outside the window."
    close $channel
}

# ---------------------------------------------------------------------------
# Idle clock buffers
# ---------------------------------------------------------------------------
# A gate or leaf fed one level up can leave the buffer that fed it with no
# load (run S21 kept one such leaf buffer and its empty net). Such buffers
# and their nets are taken out, and so on up the tree.
proc drop_idle_clock_buffers {report} {
    set dropped {}
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$net getBTerms]]} continue
            lappend dropped [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set again 1
            break
        }
    }
    set channel [open $report w]
    puts $channel "clock buffers without a load taken out: [llength $dropped]"
    foreach name $dropped {
        puts $channel "  $name"
    }
    close $channel
    estimate_parasitics -placement
}
