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

# A delay buffer in front of a leaf; returns the buffer. It stands beside
# the leaf, or beside the instance AT where one is named.
proc leaf_delay_buffer {name {at ""}} {
    lassign [[$::block findInst [expr {$at eq "" ? $name : $at}]] getLocation] x y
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
# nearer the mean and no other judged register below that net ends later
# than the window or than it stood. Registers that the move leaves earlier
# are the next pass's, which gives early leaves a delay buffer. The delay buffer is tried
# beside the leaf and beside the parent, and the better place is kept: a
# leaf at the far end of its parent's net (on release 1.3's placement, one
# 45 um from a parent whose net spans 80 um and 16 leaves, 9.7 ps late at
# SS and 9.9 ps at FF, which is wire, not cells) gains from a buffer beside
# the parent that drives its wire alone, where a buffer beside the leaf
# lengthens the parent's input net by that wire.
# The latest offset, at SS or FF, among the pins, in ps from the means.
proc leaf_latest {pins means} {
    set latest ""
    foreach pin $pins {
        foreach corner {ss ff} {
            lassign [rising_arrival $pin $corner] early late
            set offset [expr {($early + $late) / 2.0 - [dict get $means $corner]}]
            if {$latest eq "" || $offset > $latest} {
                set latest $offset
            }
        }
    }
    expr {$latest eq "" ? 0.0 : $latest}
}

proc leaf_up_try {name pins means cost place} {
    set inst   [$::block findInst $name]
    set input  [$inst findITerm A]
    set feed   [$input getNet]
    set parent [$feed getFirstOutput]
    set upper  [[[$parent getInst] findITerm A] getNet]
    set others {}
    foreach pin [tap_clock_pins [$upper getName]] {
        if {[lsearch -exact $pins [get_pins $pin]] < 0 && [dict exists $::leaf_sample_pins $pin]} {
            lappend others [get_pins $pin]
        }
    }
    set others_before [leaf_latest $others $means]

    $input disconnect
    $input connect $upper
    set buffer [leaf_delay_buffer $name [expr {$place eq "parent" ? [[$parent getInst] getName] : ""}]]
    leaf_best_cell $buffer $pins $means
    leaf_best_cell [get_cells $name] $pins $means
    set others_after [leaf_latest $others $means]
    set after [lindex [leaf_cost $pins $means] 0]
    set taken [expr {$after < $cost && $others_after <= max($::leaf_window, $others_before)}]
    list $taken $after $buffer $feed
}

proc leaf_up_undo {name buffer feed was} {
    set input [[$::block findInst $name] findITerm A]
    set odb_buffer [$::block findInst [get_full_name $buffer]]
    set trim_net [[$odb_buffer findITerm Y] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $odb_buffer
    odb::dbNet_destroy $trim_net
    replace_cell [get_cells $name] $was
    estimate_parasitics -placement
}

proc leaf_up {name pins means cost} {
    set inst   [$::block findInst $name]
    set feed   [[$inst findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]
        || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        return {0 -}
    }
    set was [get_property [get_cells $name] ref_name]
    lassign [leaf_up_try $name $pins $means $cost parent] taken_parent after_parent buffer feed
    leaf_up_undo $name $buffer $feed $was
    lassign [leaf_up_try $name $pins $means $cost leaf] taken_leaf after_leaf buffer feed
    if {$taken_leaf && (!$taken_parent || $after_leaf <= $after_parent)} {
        return [list 1 "[get_property $buffer ref_name] at leaf"]
    }
    leaf_up_undo $name $buffer $feed $was
    if {$taken_parent} {
        lassign [leaf_up_try $name $pins $means $cost parent] taken after buffer feed
        return [list 1 "[get_property $buffer ref_name] at parent"]
    }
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
# leaf_window from the top's mean at SS or FF is now moved as a whole, in
# three steps, each kept only where the gate comes nearer the mean:
#  - the gate and the buffers that it drives directly are sized;
#  - a gate still late at both corners is fed from the input of the buffer
#    that drives it, sized again there, and tried both bare and behind a
#    delay buffer of each size;
#  - a gate still early at both corners gets a delay buffer, sized.
# On release 1.2's placement, converter lane 0's finish gate stood 10.8 ps
# late at SS and 2.3 ps at FF behind one leaf buffer that drove nothing
# else. Fed one level up behind the least delay buffer it stood 13.8 ps
# late, since that buffer's delay is more than the leaf's, and the move was
# refused; fed there bare it stood 2.3 ps early at SS and 5.4 ps at FF, and
# sized there, within the window.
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

# Cells of a gate and of the buffers that it drives directly. A gate's
# registers stand behind the gate and at least one level of buffers, whose
# delays scale alike between SS and FF, so a late or early gate can often
# be brought to the mean by its own size and that of its first level. The
# sizes are judged on up to gate_sample registers spread over the gate's
# tree, and kept only where the gate comes nearer the mean.
set gate_cells  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                 ICGx8DC_ASAP7_75t_L}
set gate_sample 24

proc gate_first_buffers {gate} {
    set buffers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
        }
    }
    return $buffers
}

proc gate_sample_pins {pins} {
    set pins [lsort $pins]
    set count [llength $pins]
    if {$count <= $::gate_sample} {
        return $pins
    }
    set sample {}
    for {set i 0} {$i < $::gate_sample} {incr i} {
        lappend sample [lindex $pins [expr {$i * $count / $::gate_sample}]]
    }
    return $sample
}

# Sizes the gate and its first buffers, all buffers alike, to the pair that
# leaves the sampled registers' mean nearest the top's mean at the worse of
# SS and FF. Returns {gate cell, buffer cell} or "-" where nothing gained.
proc size_gate {gate pins means} {
    set sample  [gate_sample_pins $pins]
    set buffers [gate_first_buffers $gate]
    set name    [$gate getName]
    set was_gate [get_property [get_cells $name] ref_name]
    set was_buffers [lmap buffer $buffers {get_property [get_cells $buffer] ref_name}]
    set before  [tap_cost [gate_offsets $sample $means]]
    set best    $before
    set chosen  ""
    set buffer_cells [expr {[llength $buffers] ? $::leaf_cells : {-}}]
    foreach gate_cell $::gate_cells {
        replace_cell [get_cells $name] $gate_cell
        foreach buffer_cell $buffer_cells {
            foreach buffer $buffers {
                replace_cell [get_cells $buffer] $buffer_cell
            }
            set cost [tap_cost [gate_offsets $sample $means]]
            if {$cost < $best - 0.05} {
                set best $cost
                set chosen [list $gate_cell $buffer_cell]
            }
        }
    }
    if {$chosen eq ""} {
        replace_cell [get_cells $name] $was_gate
        foreach buffer $buffers cell $was_buffers {
            replace_cell [get_cells $buffer] $cell
        }
        return "-"
    }
    lassign $chosen gate_cell buffer_cell
    replace_cell [get_cells $name] $gate_cell
    foreach buffer $buffers {
        replace_cell [get_cells $buffer] $buffer_cell
    }
    return $chosen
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

        # Sizes first; the moves below only where the sizes leave the gate
        # outside the window, and judged against what the sizes left.
        set sized [size_gate $gate $pins $means]
        estimate_parasitics -placement
        set now [gate_offsets $pins $means]
        if {[tap_cost $now] <= $::leaf_window} {
            puts $channel [format "%-44s %6d %+8.1f %+8.1f %-10s %-20s %+8.1f %+8.1f" $name [llength $pins] \
                $before_ss $before_ff sized [join $sized /] {*}$now]
            continue
        }
        set before $now
        lassign $before now_ss now_ff
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set prefix [expr {$sized eq "-" ? "" : "sized [join $sized /], "}]
        set move ""
        set chosen "-"
        set was_gate [get_property [get_cells $name] ref_name]
        set buffers [gate_first_buffers $gate]
        set was_buffers [lmap buffer $buffers {get_property [get_cells $buffer] ref_name}]
        set upper ""
        if {$now_ss > 0.0 && $now_ff > 0.0} {
            set parent [$feed getFirstOutput]
            if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
                set upper [[[$parent getInst] findITerm A] getNet]
            }
        }
        if {$upper ne ""} {
            # Up, bare: the gate on its parent's input net, sized again
            $clock_pin disconnect
            $clock_pin connect $upper
            estimate_parasitics -placement
            set resized [size_gate $gate $pins $means]
            estimate_parasitics -placement
            set bare_cost [tap_cost [gate_offsets $pins $means]]
            # Up, through a delay buffer of each size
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
            set trim_net [[$buffer findITerm Y] getNet]
            if {$bare_cost <= $best} {
                $clock_pin disconnect
                $clock_pin connect $upper
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $trim_net
                set chosen "-"
                set best $bare_cost
                set move [expr {$resized eq "-" ? "up" : "up, sized [join $resized /]"}]
            } else {
                replace_cell [get_cells [$buffer getName]] $chosen
                set move [expr {$resized eq "-" ? "up" : "up, sized [join $resized /]"}]
            }
            if {$best >= [tap_cost $before]} {
                # Back as the first sizes left it
                if {$chosen ne "-"} {
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $trim_net
                }
                $clock_pin disconnect
                $clock_pin connect $feed
                replace_cell [get_cells $name] $was_gate
                foreach buffer $buffers cell $was_buffers {
                    replace_cell [get_cells $buffer] $cell
                }
                set move ""
                set chosen "-"
            }
            estimate_parasitics -placement
        } elseif {$now_ss < 0.0 && $now_ff < 0.0} {
            set move delay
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
                set trim_net [[$buffer findITerm Y] getNet]
                $clock_pin disconnect
                $clock_pin connect $feed
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $trim_net
                set move ""
                set chosen "-"
            }
            estimate_parasitics -placement
        }
        set action [expr {$move eq "" ? "${prefix}kept" : "$prefix$move"}]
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
