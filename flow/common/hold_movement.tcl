# ---------------------------------------------------------------------------
# hold_movement.tcl   Hold slack at FF of the endpoints behind hold buffers
# ---------------------------------------------------------------------------
# Opens one stage of a level at SS and FF with the loader of the layout
# stages and writes the FF hold slack of every endpoint under HOLD_LIMIT ps
# to HOLD_TSV, one line per endpoint: pin, slack in ps. The parasitics are
#   PARASITICS=placement       the estimate of the repair stage,
#   PARASITICS=global_route    the estimate on global routes, from a global
#                              route made again in this session with the
#                              stage's layers and adjustments,
#   PARASITICS=FILE.spef       the extraction of the routed layout.
# With HOLD_ENDS set, it also writes there the endpoint pins that lie behind
# a hold buffer of this database (instances named hold<n> or eco_hold<n>),
# found by walking forward from each hold buffer through buffers.
source $::env(CORNER_SCRIPT)
if {[info exists ::env(ROUTING_LAYERS)]} {
    source $::env(ROUTING_LAYERS)
}

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    foreach corner {ss ff} {
        read_spef -corner $corner $parasitics
    }
}

set limit $::env(HOLD_LIMIT)
set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
set channel [open $::env(HOLD_TSV) w]
foreach path $paths {
    puts $channel [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
puts "hold_movement: [llength $paths] endpoints under $limit ps at FF ($parasitics)"

if {[info exists ::env(HOLD_ENDS)]} {
    set block [ord::get_db_block]
    set ends [dict create]
    set hold_buffers 0
    foreach inst [$block getInsts] {
        if {![regexp {^(eco_)?hold\d+$} [$inst getName]]} continue
        incr hold_buffers
        set frontier [list $inst]
        while {[llength $frontier]} {
            set next {}
            foreach buffer $frontier {
                set net [[$buffer findITerm Y] getNet]
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [$load getMaster]
                    if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
                        lappend next $load
                    } else {
                        dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    dict set ends [$bterm getName] 1
                }
            }
            set frontier $next
        }
    }
    set channel [open $::env(HOLD_ENDS) w]
    foreach end [dict keys $ends] {
        puts $channel $end
    }
    close $channel
    puts "hold_movement: $hold_buffers hold buffers, [dict size $ends] endpoint pins behind them"
}
