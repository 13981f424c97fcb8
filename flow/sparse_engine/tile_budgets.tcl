# ---------------------------------------------------------------------------
# tile_budgets.tcl   Tile port shares as repair targets of the top
# ---------------------------------------------------------------------------
# The top is timed through the tiles' views, which see only the tile's real
# paths. Where a tile path is fast, repair leaves the top's side of the port
# slow, and the tile's share is exceeded while every path still meets. Each
# tile pin whose share leaves less slack than its view does gets a path delay
# exception here, sized so that the pin's slack equals its slack against the
# share less a margin. Repair then works to the share. Hold is held to the
# tile's zero minimum delays at FF in the same way. These exceptions exist in
# the flow alone and are taken off again before the stage's checks; sign-off
# and flat timing read the SDC as written.
#
# Needs clock_report.tcl, the SDC read with the tree in place, and parasitics.

# ---------------------------------------------------------------------------
# Shares of the tile's own constraints
# ---------------------------------------------------------------------------
proc read_tile_shares {sdc_file} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set values {}
    foreach {line name value} [regexp -all -inline -line {^set\s+(\w+)\s+([0-9.]+)\s*$} $text] {
        dict set values $name $value
    }
    foreach side {setup hold} {
        if {![regexp -line "^set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)\\s" $text -> value]} {
            error "tile_budgets: no $side uncertainty in $sdc_file"
        }
        dict set values uncertainty_$side $value
    }
    foreach name {period casc_in_share casc_out_share step_share wr_share control_share} {
        if {![dict exists $values $name]} {
            error "tile_budgets: $sdc_file sets no $name"
        }
    }
    return $values
}

# ---------------------------------------------------------------------------
# Worst path through an output pin at one corner
# ---------------------------------------------------------------------------
# {slack arrival} at the pin, or empty where no path is timed. The pins'
# own properties mix the corners, which hold at an output cannot use.
proc pin_path {pin corner side} {
    set ends [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set name [get_full_name $pin]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [list [get_property $end slack] [get_property $point arrival]]
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
# SETUP_MARGIN and HOLD_MARGIN in ps. Writes one line a tile and group into
# REPORT and returns the number of pins given an exception.
set tile_budget_exceptions {}

# Slack against a share, in ps, beyond which a pin gets no exception.
set tile_budget_reach 50.0

proc apply_tile_budgets {sdc_file report setup_margin hold_margin} {
    global tile_budget_exceptions
    set tile_sdc [read_tile_shares $sdc_file]
    set period   [dict get $tile_sdc period]
    set setup_uncertainty [dict get $tile_sdc uncertainty_setup]
    set hold_uncertainty  [dict get $tile_sdc uncertainty_hold]
    set groups [list \
        casc_in_  casc_in_share  {casc_in_valid casc_in_slot casc_in_data[*]} \
        casc_out_ casc_out_share {casc_out_valid casc_out_slot casc_out_data[*]} \
        step_     step_share     {step_*} \
        wr_       wr_share       {wr_*} \
        status_   control_share  {status_*} \
        control   control_share  {rst_n scan_in[*]} \
        scan_out  control_share  {scan_out[*]}]

    set channel [open $report w]
    puts $channel [format "%-10s %-10s %6s %10s %10s %6s %10s %10s %6s" \
        tile group pins "setup" "share" fixed "hold" "minimum" fixed]
    set total 0
    foreach tile {u_tile_nw u_tile_ne u_tile_se u_tile_sw} {
        set mean_ss [tile_register_middle $tile ss $::env(TILE_LIB_SS)]
        set mean_ff [tile_register_middle $tile ff $::env(TILE_LIB_FF)]
        foreach {group share_name patterns} $groups {
            set share [expr {[dict get $tile_sdc $share_name] * $period}]
            set pins [get_pins [lmap pattern $patterns {string cat $tile/ $pattern}]]
            set worst_view ""
            set worst_share ""
            set worst_view_hold ""
            set worst_minimum ""
            set setup_fixed 0
            set hold_fixed 0
            foreach pin $pins {
                set output [expr {[get_property $pin direction] eq "output"}]
                if {$output} {
                    lassign [pin_path $pin ss max] slack arrival
                    lassign [pin_path $pin ff min] slack_hold arrival_hold
                    if {$slack eq "" || $slack_hold eq ""} continue
                    set share_slack [expr {$arrival + $slack - $mean_ss - $period + $setup_uncertainty + $share}]
                    set minimum_slack [expr {$hold_uncertainty - ($arrival_hold - $slack_hold - $mean_ff)}]
                } else {
                    set slack      [get_property $pin slack_max]
                    set slack_hold [get_property $pin slack_min]
                    if {$slack eq "" || $slack_hold eq "" || abs($slack) > 1e6 || abs($slack_hold) > 1e6} continue
                    set share_slack [expr {$mean_ss + $share - [get_property $pin arrival_max]}]
                    set minimum_slack [expr {[get_property $pin arrival_min] - $mean_ff}]
                }
                foreach {name value} [list worst_view $slack worst_share $share_slack \
                                           worst_view_hold $slack_hold worst_minimum $minimum_slack] {
                    if {[set $name] eq "" || $value < [set $name]} {
                        set $name $value
                    }
                }

                # The share leaves less than the view: shorten the period of
                # every path through the pin by the difference. Pins far from
                # their share are left alone, to keep the exceptions few.
                set where [expr {$output ? "-through" : "-to"}]
                set short [expr {$slack - ($share_slack - $setup_margin)}]
                if {$short > 0 && $share_slack < $::tile_budget_reach} {
                    set limit [expr {$period - $short}]
                    set_max_delay $limit $where $pin
                    lappend tile_budget_exceptions [list -setup $where $pin]
                    incr setup_fixed
                }
                set long [expr {$slack_hold - ($minimum_slack - $hold_margin)}]
                if {$long > 0 && $minimum_slack < $::tile_budget_reach} {
                    set_min_delay $long $where $pin
                    lappend tile_budget_exceptions [list -hold $where $pin]
                    incr hold_fixed
                }
            }
            if {$worst_view eq ""} {
                error "tile_budgets: no timed pin in $tile $group"
            }
            incr total [expr {$setup_fixed + $hold_fixed}]
            puts $channel [format "%-10s %-10s %6d %10.1f %10.1f %6d %10.1f %10.1f %6d" \
                $tile $group [llength $pins] $worst_view $worst_share $setup_fixed \
                $worst_view_hold $worst_minimum $hold_fixed]
        }
    }
    puts $channel ""
    puts $channel "Worst slack in ps, setup at the view and against the share (margin $setup_margin ps),"
    puts $channel "hold at the view and against the zero minimum delay (margin $hold_margin ps), before repair."
    close $channel
    return $total
}

proc remove_tile_budgets {} {
    global tile_budget_exceptions
    foreach exception $tile_budget_exceptions {
        lassign $exception side where pin
        unset_path_exceptions $side $where $pin
    }
    set tile_budget_exceptions {}
}
