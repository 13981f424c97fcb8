# ---------------------------------------------------------------------------
# scan_reorder.tcl   Scan chains put in the order of the clock tree's leaves
# ---------------------------------------------------------------------------
# The chains are stitched by placed location before the clock tree exists.
# Neighbours in that walk often hang on different leaves of the tree, and a
# QN to SI connection between registers whose clocks differ by 30 to 40 ps
# misses hold: the launching register's clock-to-output of about 40 ps at FF
# covers the library hold time, the 8 ps hold uncertainty and the margin only
# where the capturing register is clocked no later than the launching one
# plus about 15 ps. Hold repair then put a buffer or two on such a connection,
# and scan-path hold buffers were the largest class of hold buffers at both
# levels.
#
# Once the tree stands, each chain keeps its registers, its ends and its
# length, and only their order changes: registers on the same leaf net (one
# clock arrival within a few ps) follow one another, and the leaves come in
# the order in which the location walk first reached them, so that the chain
# stays local. A connection between two leaves is left for hold repair.
#
# reorder_scan_chains REPORT ?SKIP_PATTERN?
#   SKIP_PATTERN names scan flops that stand outside the level's own chains
#   (the top's scan stages of the tile chains); they are never moved.

# The register whose SI the net reaches, directly or through buffers that
# placement put on the net; empty at the chain's end.
proc scan_next {net skip_pattern} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set next_nets {}
        foreach current $nets {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFHx* $master]} {
                    if {$skip_pattern ne "" && [string match $skip_pattern [$inst getName]]} continue
                    lappend found $inst
                } elseif {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] > 1} {
        error "scan_reorder: net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# True where NET reaches the input of INST directly or through buffers.
proc buffer_reaches {net inst} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set next_nets {}
        foreach current $nets {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {$load eq $inst} {
                    return 1
                }
                if {[string match BUF* [[$load getMaster] getName]]} {
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    return 0
}

# The driver that a pin's signal comes from, behind any buffers.
proc root_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 1000} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return "port [$bterm getName]"
            }
            return "none"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan_reorder: no driver found within 1000 buffers"
}

# Every input pin, other than a scan input or a buffer's input, that the
# chain's registers reach through buffers, with the driver it hears: the
# reorder may change none of these.
proc functional_loads {chain} {
    set loads [dict create]
    set nets {}
    foreach inst $chain {
        set qn [[$inst findITerm QN] getNet]
        if {$qn ne "NULL"} {
            lappend nets $qn
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set next_nets {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load   [$iterm getInst]
                set master [[$load getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match BUF* $master]} {
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                } elseif {!($pin eq "SI" && [string match SDFHx* $master])} {
                    dict set loads "[$load getName]/$pin" [list $iterm [root_driver $iterm]]
                }
            }
        }
        set nets $next_nets
    }
    return $loads
}

proc scan_chain_walk {block start_net skip_pattern} {
    set chain {}
    set net $start_net
    while {1} {
        set next [scan_next $net $skip_pattern]
        if {$next eq ""} break
        lappend chain $next
        if {[llength $chain] > 100000} {
            error "scan_reorder: the chain from [$start_net getName] does not end"
        }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_reorder: [$next getName] has no QN net"
        }
    }
    return $chain
}

# Buffers left without loads by the new stitch go, with their nets.
proc remove_idle_buffers {net_names} {
    set removed 0
    set block [ord::get_db_block]
    foreach name [lsort -unique $net_names] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $upstream
        }
    }
    return $removed
}

proc reorder_scan_chains {report {skip_pattern ""}} {
    set block [ord::get_db_block]
    set channel [open $report w]
    puts $channel [format "%-14s %8s %8s %12s %12s  %s" chain flops leaves "joins before" "joins after" "first register, um from scan_in; last register, um from the scan_out buffer"]
    set ::scan_reorder_removed 0
    set chain_index 0
    while {1} {
        set input [$block findBTerm "scan_in\[$chain_index\]"]
        set output [$block findBTerm "scan_out\[$chain_index\]"]
        if {$input eq "NULL" || $output eq "NULL"} break
        set in_net [$input getNet]
        set chain [scan_chain_walk $block $in_net $skip_pattern]
        if {![llength $chain]} {
            incr chain_index
            continue
        }

        # The chain ends on the buffer that drives scan_out, which the last
        # register reaches directly or through buffers that placement put
        # on its output. Only that port buffer moves to the new last
        # register: a buffer between them may also drive the old last
        # register's functional loads, and stays where it is.
        set last_net [[[lindex $chain end] findITerm QN] getNet]
        set port_buffer {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set port_buffer [$iterm getInst]
            }
        }
        if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
            error "scan_reorder: scan_out\[$chain_index\] is not driven by a buffer"
        }
        if {![buffer_reaches $last_net $port_buffer]} {
            error "scan_reorder: scan_out\[$chain_index\] is not reached from the chain's last register"
        }
        set out_driver $port_buffer

        # Leaves in the order in which the walk first meets them.
        set leaves {}
        set members [dict create]
        set before 0
        set previous ""
        foreach inst $chain {
            set clock_net [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $members $clock_net]} {
                lappend leaves $clock_net
            }
            dict lappend members $clock_net $inst
            if {$previous ne "" && $previous ne $clock_net} {
                incr before
            }
            set previous $clock_net
        }
        # The chain ends at its register nearest the scan_out port's
        # buffer, with that register's leaf last. The last register launches
        # scan_out in func mode as well. Left where the leaves' order ended
        # it, in the tile of release 1.5 the last register of chain 3 stood
        # some 90 um from that buffer, and scan_out[3] read +10.3 ps of
        # setup and -13.1 ps with the crosstalk terms (trial Y1: 2.1 um,
        # and the tile's worst setup with crosstalk +2.1 ps).
        lassign [$out_driver getLocation] port_x port_y
        set tail ""
        foreach inst $chain {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$tail eq "" || $distance < $tail_distance} {
                set tail $inst
                set tail_distance $distance
            }
        }
        set tail_leaf [[[$tail findITerm CLK] getNet] getName]
        set leaves [concat [lsearch -all -inline -not -exact $leaves $tail_leaf] [list $tail_leaf]]
        dict set members $tail_leaf [concat [lsearch -all -inline -not -exact [dict get $members $tail_leaf] $tail] [list $tail]]

        # Likewise the chain starts at its register nearest the scan_in
        # port, with that register's leaf first, where that is another leaf
        # than the last one. The first register's SI is timed from the port
        # in both modes: 57 um of wire from the port, chain 0's first
        # register lost 8.3 ps of hold at FF to the crosstalk terms in
        # trial Y1 and missed by 0.1 ps (trial Y2: 37.2 um, +8.5 ps).
        set box [$input getBBox]
        set in_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set in_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set head ""
        foreach inst $chain {
            if {$inst eq $tail} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $in_x) + abs($y - $in_y)}]
            if {$head eq "" || $distance < $head_distance} {
                set head $inst
                set head_distance $distance
            }
        }
        set head_leaf [[[$head findITerm CLK] getNet] getName]
        if {$head_leaf ne $tail_leaf} {
            set leaves [concat [list $head_leaf] [lsearch -all -inline -not -exact $leaves $head_leaf]]
        }
        dict set members $head_leaf [concat [list $head] [lsearch -all -inline -not -exact [dict get $members $head_leaf] $head]]
        set order {}
        foreach leaf $leaves {
            lappend order {*}[dict get $members $leaf]
        }
        set order_head [lindex $order 0]
        lassign [$order_head getLocation] x y
        set head_distance [expr {abs($x - $in_x) + abs($y - $in_y)}]
        if {[llength $order] != [llength $chain]} {
            error "scan_reorder: chain $chain_index lost registers"
        }

        set watched [functional_loads $chain]

        # Stitch again: scan_in, then each QN to the next SI, the last QN to
        # the scan_out buffer.
        set old_nets {}
        foreach inst $order {
            lappend old_nets [[[$inst findITerm SI] getNet] getName]
            [$inst findITerm SI] disconnect
        }
        set net $in_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        lappend old_nets [[[$out_driver findITerm A] getNet] getName]
        [$out_driver findITerm A] disconnect
        [$out_driver findITerm A] connect $net
        incr ::scan_reorder_removed [remove_idle_buffers $old_nets]

        dict for {name entry} $watched {
            lassign $entry iterm driver
            set now [root_driver $iterm]
            if {$now ne $driver} {
                error "scan_reorder: $name heard $driver before the reorder of chain $chain_index and hears $now after it"
            }
        }
        set check [scan_chain_walk $block $in_net $skip_pattern]
        if {[llength $check] != [llength $chain]} {
            error "scan_reorder: chain $chain_index has [llength $check] registers after the reorder, [llength $chain] before"
        }
        set microns [$block getDbUnitsPerMicron]
        puts $channel [format "%-14s %8d %8d %12d %12d  %s %.1f; %s %.1f" "scan_in\[$chain_index\]" [llength $chain] \
            [llength $leaves] $before [expr {[llength $leaves] - 1}] \
            [$order_head getName] [expr {double($head_distance) / $microns}] \
            [$tail getName] [expr {double($tail_distance) / $microns}]]
        incr chain_index
    }
    puts $channel ""
    puts $channel "Buffers left without loads and removed: $::scan_reorder_removed"
    close $channel
}
