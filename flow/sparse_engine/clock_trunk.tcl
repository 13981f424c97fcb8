# ---------------------------------------------------------------------------
# clock_trunk.tcl   Planned trunk and taps of the top's clock
# ---------------------------------------------------------------------------
# The top's clock enters at clk on the north edge of the spine. A root
# buffer beside the pin drives one trunk net down the middle of the spine.
# The trunk feeds one tap for each station of the spine and one for each
# tile's clk pin. Every register and clock gate of a station hangs on its
# station's tap, and the tree builder clusters the leaves below each tap
# alone. The structure follows the design's stations, so that the tree's
# size follows their sinks, not a search over the builder's settings.
# Registers of the top level itself and stations with fewer than
# trunk_least sinks join the station whose tap is nearest.

set trunk_least      40
set trunk_root_cell  BUFx24_ASAP7_75t_L
set trunk_tap_cell   BUFx16f_ASAP7_75t_L
set trunk_tile_cell  BUFx12f_ASAP7_75t_L
set trunk_tiles      {u_tile_nw u_tile_ne u_tile_se u_tile_sw}
set trunk_delay_limit 12
set trunk_balance_limit 10.0
set trunk_trim_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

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
# earlier taps bring each station's mean register arrival at SS to the
# latest station's, so that paths between stations see no more skew than
# paths within one. The clock nets carry their routing rules by then, which
# move the estimated arrivals by up to 45 ps.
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

proc tap_mean_arrival {pins} {
    set sum 0.0
    foreach name $pins {
        lassign [rising_arrival [get_pins $name] ss] early late
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $pins]}
}

proc balance_taps {tap_nets report} {
    estimate_parasitics -placement
    set means {}
    foreach net $tap_nets {
        set pins [tap_clock_pins $net]
        if {![llength $pins]} {
            error "clock trunk: no registers below $net"
        }
        dict set means $net [list $pins [tap_mean_arrival $pins]]
    }
    set latest [tcl::mathfunc::max {*}[lmap net $tap_nets {lindex [dict get $means $net] 1}]]

    set unbalanced {}
    set channel [open $report a]
    puts $channel ""
    puts $channel [format "%-32s %8s %10s %8s %10s" tap registers "before" buffers "after"]
    foreach net $tap_nets {
        lassign [dict get $means $net] pins before
        set tap  [$::block findInst [string map {clk_tap_ clk_tap_buffer_} $net]]
        set added 0
        set shortfall [expr {$latest - $before}]
        while {$shortfall >= 8.0 && $added < $::trunk_delay_limit} {
            lassign [$tap getLocation] x y
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$tap getName]/A] \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu + 1.0}]] \
                -buffer_name [$tap getName]_delay -net_name [$tap getName]_delay
            apply_clock_rules clk $::reports_dir/clock_rules.rpt
            incr added
            estimate_parasitics -placement
            set now [expr {$latest - [tap_mean_arrival $pins]}]
            if {$now >= $shortfall} {
                error "clock trunk: a buffer before [$tap getName] added no delay"
            }
            set shortfall $now
        }

        # The buffer next to the tap is sized last to trim.
        if {$added} {
            set last [get_cells [$tap getName]_delay*]
            set last [lindex [lsort [lmap cell $last {get_full_name $cell}]] end]
            set best ""
            foreach master $::trunk_trim_cells {
                replace_cell [get_cells $last] $master
                estimate_parasitics -placement
                set left [expr {abs($latest - [tap_mean_arrival $pins])}]
                if {$best eq "" || $left < $best} {
                    set best   $left
                    set chosen $master
                }
            }
            replace_cell [get_cells $last] $chosen
            estimate_parasitics -placement
            set shortfall [expr {$latest - [tap_mean_arrival $pins]}]
        }
        puts $channel [format "%-32s %8d %+10.1f %8d %+10.1f" [$tap getName] [llength $pins] \
            [expr {$before - $latest}] $added [expr {-$shortfall}]]
        if {abs($shortfall) > $::trunk_balance_limit} {
            lappend unbalanced "[$tap getName] [format %+.1f [expr {-$shortfall}]] ps"
        }
    }
    close $channel
    if {[llength $unbalanced]} {
        error "clock trunk: taps beyond $::trunk_balance_limit ps of the latest: [join $unbalanced {, }]"
    }
}
