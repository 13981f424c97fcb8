# ---------------------------------------------------------------------------
# clock_rules.tcl   Non-default routing rules of the clock nets
# ---------------------------------------------------------------------------
# Clock nets switch every cycle beside data nets and carry the skew that
# hold at both levels rests on. Coupling to a neighbour moves a clock edge
# by the neighbour's timing window, and a clock net's aggressors are every
# net along it. Two rules:
#
#   clock_trunk  double spacing, default width, for the nets from the
#                clock port to the last buffer: the root and every net whose
#                loads include a clock buffer or gate.
#   clock_leaf   double spacing, default width, for the nets from the last
#                buffer or clock gate to the registers and macros.
#
# Double spacing roughly halves a clock net's coupling to each neighbour.
# The trunk had double width as well until release 1.4, but the router
# keeps no wide rule on M2 to M7 here: the layers' width tables list only
# the least width and five times it and more (0.12 um on M4 and M5), and
# the cuts under a wide wire must be as wide as the metal, so it wrote every
# trunk wire at the least width and without the rule's spacing either (all
# trunk nets of both levels in releases 1.3 and 1.4, 266 at the top and
# 127 in the tile of release 1.4).
# The estimates then priced trunks at half their routed resistance. The two
# rules stay apart so that the reports count each level.
#
# The tree builder's own rule (double spacing on its upper half) is not
# used: the tree is built with -apply_ndr none and these rules are given
# here, once the tree and its added buffers stand.
#
# The layers of the clock nets are set by set_routing_layers -clock in each
# level's routing_layers.tcl.

# Clock nets from the net of PORT down, through buffers, inverters and clock
# gates, as a dict net name -> {trunk|leaf}.
proc clock_net_levels {port} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm $port] getNet]
    set levels {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $levels [$net getName]]} continue
            set level leaf
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output ""
                if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                    set output [$inst findITerm Y]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                }
                if {$output eq "" || $output eq "NULL"} continue
                set out_net [$output getNet]
                if {$out_net eq "NULL"} continue
                set level trunk
                lappend next $out_net
            }
            dict set levels [$net getName] $level
        }
        set frontier $next
    }
    return $levels
}

# Creates the two rules once and gives them to the clock nets of PORT.
# Writes the count of each kind to REPORT.
proc apply_clock_rules {port report} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width *1 -spacing *2
        create_ndr -name clock_leaf  -width *1 -spacing *2
    }
    set counts [dict create trunk 0 leaf 0]
    dict for {name level} [clock_net_levels $port] {
        set net [$block findNet $name]
        $net setNonDefaultRule [$block findNonDefaultRule clock_$level]
        dict incr counts $level
    }
    set channel [open $report w]
    puts $channel "clock nets with rule clock_trunk (2 x spacing): [dict get $counts trunk]"
    puts $channel "clock nets with rule clock_leaf (2 x spacing): [dict get $counts leaf]"
    close $channel
    if {[dict get $counts trunk] == 0 || [dict get $counts leaf] == 0} {
        error "clock rules: no trunk or no leaf nets found from $port"
    }
    return $counts
}
