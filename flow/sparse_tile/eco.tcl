# ---------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed, extracted tile
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/routing_layers.tcl
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# The repairs before routing work on estimated coupling. Here the routed
# wires and their neighbours are known, so a few picoseconds are enough.
# The first round always runs, since design repair also mends the slew that
# rerouted nets can break (one rebuffer at 328.5 ps against 320 ps in run
# S11).
set setup_margin 3
set hold_margin  3
set rounds       3

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }

    # The port delays refer to the register nearest the mean clock arrival,
    # which the SDC picks as it is read. Read again, it picks on the routed
    # arrivals, as sign-off and the crosstalk reading do.
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
}

proc worst_slacks {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
    list $setup $hold
}

# Nets longer than spaced_length on the worst path of each endpoint under
# the setup margin at SS. Their coupled share is what the crosstalk terms
# charge, and double spacing roughly halves it.
set spaced_length 15.0

proc coupled_path_nets {margin} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set net [[$::block findBTerm [get_full_name $pin]] getNet]
            } else {
                if {[get_property $pin direction] ne "input"} continue
                set iterm [$::block findITerm [get_full_name $pin]]
                if {$iterm eq "NULL"} continue
                set net [$iterm getNet]
            }
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {[net_span $net] < $::spaced_length} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Half perimeter of a net's pins, in um.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0.0
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

# Delay cells on the worst path of each endpoint under the setup margin at
# SS. Hold repair put them there, and their slow edges are what coupled
# neighbours delay most (an HB1xp67 at a cascade output gave 121 ps of slew
# and lost 30 ps). A plain buffer of the same function takes each one, and
# hold repair then pads with buffers whose edges stay sharp.
proc slow_path_cells {margin} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[string match HB* [get_property $cell ref_name]]} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $cells]
}

# Register inputs that hold repair leaves under zero. In trial Z5 the path
# from scan_in[3] to its chain's first register, behind a port buffer that
# drives 8.7 fF of wire, lost 12.6 ps of hold to the crosstalk terms and
# stayed at -4.9 ps through all three rounds of this stage, with 36 ps of
# setup at the register. Such an input gets a plain buffer in front, where
# its worst setup path at SS keeps hold_setup_floor.
set hold_buffer      BUFx2_ASAP7_75t_R
set hold_setup_floor 30
# The buffer goes beside the register. Where the net that it cuts spans more
# than long_net, a weak buffer driving it takes long_net_driver: with the
# port buffer (BUFx2) driving 9.6 fF to the new buffer, that wire lost
# 33.9 ps of setup to the crosstalk terms at SS in trial Z6b, and a buffer
# halfway along it left the path at -1.3 ps (Z6c).
set long_net        30.0
set weak_drivers    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}
set long_net_driver BUFx6f_ASAP7_75t_L
set hold_pins        {}
set hold_drivers     {}
proc hold_short_pins {} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set setup_paths [find_timing_paths -to $pin -path_delay max -scenes ss]
        if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] < $::hold_setup_floor} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set spef   $::env(RESULTS_DIR)/eco.spef
set record [open $reports/eco.rpt w]
set spaced 0
puts $record [format "%-8s %10s %10s %8s %8s %8s" round "setup ss" "hold" added resized spaced]
extract_corners $spef
lassign [worst_slacks] setup hold
puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d" before $setup $hold 0 0 0]

for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1 && $setup >= $setup_margin && $hold >= $hold_margin} break

    # -----------------------------------------------------------------------
    # Repair
    # -----------------------------------------------------------------------
    set before [cell_masters]
    global_route -start_incremental

    # Long nets on failing paths get double spacing first.
    if {[$block findNonDefaultRule signal_spaced] eq "NULL"} {
        create_ndr -name signal_spaced -width *1 -spacing *2
    }
    set spaced_now {}
    foreach net [coupled_path_nets $setup_margin] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        $net setNonDefaultRule [$block findNonDefaultRule signal_spaced]
        lappend spaced_now $net
    }
    incr spaced [llength $spaced_now]

    foreach name [slow_path_cells $setup_margin] {
        replace_cell [get_cells $name] BUFx2_ASAP7_75t_R
    }

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach pin [hold_short_pins] {
        set net    [[$block findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
            -buffer_name eco_hold -net_name eco_hold_net
        lappend hold_pins $pin
        if {$driver eq "NULL" || [net_span $net] < $long_net} continue
        set cell [$driver getInst]
        if {[lsearch -exact $weak_drivers [[$cell getMaster] getName]] < 0} continue
        replace_cell [get_cells [$cell getName]] $long_net_driver
        lappend hold_drivers [format "%s (%.0f um net to %s)" [$cell getName] [net_span $net] $pin]
    }

    # Only new and resized cells move.
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of changed cells are routed again.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net $spaced_now {
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
    detailed_route \
        -output_drc $reports/eco_drc_$round.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M6 \
        -via_in_pin_bottom_layer M1 \
        -via_in_pin_top_layer M1 \
        -verbose 1

    extract_corners $spef
    lassign [worst_slacks] setup hold
    set added [expr {[llength $changed] - [llength [lmap inst $changed {
        if {[dict exists $before [$inst getName]]} {set inst} else continue
    }]]}]
    puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d" $round $setup $hold $added \
        [expr {[llength $changed] - $added}] [llength $spaced_now]]
}
puts $record ""
puts $record "Register inputs given a hold buffer after hold repair ([llength $hold_pins]):"
foreach pin $hold_pins {
    puts $record "  $pin"
}
puts $record "and drivers of the long nets that they cut taken to $long_net_driver ([llength $hold_drivers]):"
foreach driver $hold_drivers {
    puts $record "  $driver"
}
puts $record ""
puts $record "Worst setup slack at SS and hold slack over both corners on the extracted tile,"
puts $record "with the timing of the layout settings, the cells added and resized and the nets given
double spacing (rule signal_spaced) in each round."
close $record
file delete $spef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left after the ECO route"
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt
check_supplies $reports/eco_supplies

write_db $::env(STAGE_OUT)
