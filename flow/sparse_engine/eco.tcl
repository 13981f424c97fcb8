# ---------------------------------------------------------------------------
# eco.tcl   Setup recovery and hold mending on the routed top
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# Hold is repaired on estimated wires. On the engine's cascade input paths,
# whose window between the 613 ps input budget and the zero minimum delay is
# narrow, the routed top read hold 25 to 40 ps better than the estimate did,
# and those paths carried two to four hold buffers and RVT logic while they
# missed setup by a few ps. Each pass works on the paths under setup_target
# at SS. First the RVT cells on them take the LVT cell of the same size and
# footprint, which leaves the wires as they are. Then a path loses at most
# one hold buffer, and its two nets are routed again as one. Either change is
# made only where the hold slack through the cell, at each corner, stays
# above hold_keep once its part of the delay and a guard are taken away.
set setup_target 20
set hold_keep    15
set wire_guard   5
set lvt_gain     0.35
set passes       2

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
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

# {slack delay} of the worst path through a cell's output at one corner, the
# delay taken from the cell's input on that path to its output; empty where
# none is timed.
proc cell_path {cell corner side} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
        return ""
    }
    set ends [find_timing_paths -through $output -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set cell_name [get_full_name $cell]
    set before ""
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set before ""
            continue
        }
        if {[get_full_name $pin] eq [get_full_name $output]} {
            if {$before eq ""} {
                return ""
            }
            return [list [get_property [lindex $ends 0] slack] [expr {[get_property $point arrival] - $before}]]
        }
        set before ""
        if {[get_full_name [get_cells -of_objects $pin]] eq $cell_name} {
            set before [get_property $point arrival]
        }
    }
    return ""
}

# True where the hold slack through the cell stays above hold_keep at both
# corners once SHARE of its delay and the guard are taken away.
proc hold_allows {cell share} {
    foreach corner {ss ff} {
        set result [cell_path $cell $corner min]
        if {![llength $result]} {
            return 0
        }
        lassign $result slack delay
        if {$slack - $share * $delay - $::wire_guard < $::hold_keep} {
            return 0
        }
    }
    return 1
}

# Cells on the worst path of each endpoint under setup_target at SS.
proc critical_cells {} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $::setup_target]
    set paths {}
    foreach end $ends {
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
            lappend cells $cell
        }
        lappend paths $cells
    }
    return $paths
}

set spef       $::env(RESULTS_DIR)/eco.spef
set record     [open $reports_dir/eco.rpt w]
set swapped    0
set removed    0
extract_corners $spef
lassign [worst_slacks] setup hold
puts $record [format "%-8s %10s %10s %8s %8s %8s" pass "setup ss" "hold" "to LVT" removed added]
puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d" before $setup $hold 0 0 0]

for {set pass 1} {$pass <= $passes} {incr pass} {
    # -----------------------------------------------------------------------
    # RVT logic on critical paths to LVT
    # -----------------------------------------------------------------------
    set to_lvt {}
    foreach cells [critical_cells] {
        foreach cell $cells {
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[string match hold* $name] || [dict exists $to_lvt $name]} continue
            if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} continue
            if {![llength [get_lib_cells -quiet */$faster]]} continue
            if {![hold_allows $cell $lvt_gain]} continue
            dict set to_lvt $name $faster
        }
    }
    dict for {name faster} $to_lvt {
        replace_cell [get_cells $name] $faster
    }
    incr swapped [dict size $to_lvt]

    # -----------------------------------------------------------------------
    # One hold buffer off each critical path
    # -----------------------------------------------------------------------
    set chosen {}
    foreach cells [critical_cells] {
        set best ""
        set best_delay 0.0
        foreach cell $cells {
            set name [get_full_name $cell]
            if {![string match hold* $name] || [dict exists $chosen $name]} continue
            if {![string match BUF* [get_property $cell ref_name]]} continue
            if {![hold_allows $cell 1.0]} continue
            set setup_path [cell_path $cell ss max]
            if {![llength $setup_path]} continue
            if {[lindex $setup_path 1] > $best_delay} {
                set best $name
                set best_delay [lindex $setup_path 1]
            }
        }
        if {$best ne ""} {
            dict set chosen $best $best_delay
        }
    }
    set names [dict keys $chosen]
    if {[llength $names]} {
        global_route -start_incremental
        set touched {}
        foreach name $names {
            set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            lappend touched [get_full_name [get_nets -of_objects $input]]
        }

        # Given no instance it would take off every buffer, clock tree included.
        set count_before [llength [[ord::get_db_block] getInsts]]
        remove_buffers {*}$names
        set count_after [llength [[ord::get_db_block] getInsts]]
        if {$count_before - $count_after != [llength $names]} {
            error "eco: [expr {$count_before - $count_after}] cells went where [llength $names] were to go"
        }
        foreach net_name $touched {
            set net [[ord::get_db_block] findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt
        detailed_route \
            -output_drc               $reports_dir/eco_drc.rpt \
            -bottom_routing_layer     M2 \
            -top_routing_layer        M7 \
            -via_in_pin_bottom_layer  M1 \
            -via_in_pin_top_layer     M1 \
            -verbose                  1
        incr removed [llength $names]
    }
    if {![dict size $to_lvt] && ![llength $names]} break

    extract_corners $spef
    lassign [worst_slacks] setup hold
    puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d" $pass $setup $hold [dict size $to_lvt] [llength $names] 0]
}

# ---------------------------------------------------------------------------
# Setup repair on the extracted top
# ---------------------------------------------------------------------------
# The repairs before routing price coupling by estimate. On the routed top
# the register port's hold buffers (plain BUFx2, 10 to 11 fF each) lost up
# to 84 ps to coupled neighbours. Setup repair on the extracted wires sizes
# and buffers what the crosstalk terms still find short; only new and resized
# cells move, and their nets are routed again. Design repair runs in the
# first round in any case, since the nets routed again can break the slew
# limit (run S11: 325.3 ps against 320 ps at a slew buffer's input).
# Sign-off holds every net to the slew limit in every mode, the nets under
# case analysis too, so design repair lifts the cases on test_mode and on
# the scan enable register's output while it runs. With the cases set,
# test_mode's net to u_tile_se, u_tile_sw and a slew buffer (40 fF from one
# BUFx2) read 167 ps here and 378.5 ps at sign-off (run S15, which failed
# the slew limit on it).
set repair_margin 3
set repair_rounds 2
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
# The values are the functional SDC's, which this stage reads.
set case_pins   [list [get_ports test_mode] [get_pins {scan_enable_q*/QN}]]
set case_values {0 1}
if {[llength [get_pins {scan_enable_q*/QN}]] != 1} {
    error "eco: one scan enable register expected"
}
for {set round 1} {$round <= $repair_rounds && ($round == 1 || $setup < $repair_margin)} {incr round} {
    set before [cell_masters]
    global_route -start_incremental
    foreach pin $case_pins {
        unset_case_analysis $pin
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach pin $case_pins value $case_values {
        set_case_analysis $value $pin
    }
    repair_timing -setup -setup_margin $repair_margin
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
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco_setup_$round.rpt
    detailed_route \
        -output_drc               $reports_dir/eco_setup_drc_$round.rpt \
        -bottom_routing_layer     M2 \
        -top_routing_layer        M7 \
        -via_in_pin_bottom_layer  M1 \
        -via_in_pin_top_layer     M1 \
        -verbose                  1
    extract_corners $spef
    lassign [worst_slacks] setup hold
    puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d" setup$round $setup $hold [llength $changed] 0 0]
}

# ---------------------------------------------------------------------------
# Hold buffers where routing left hold short
# ---------------------------------------------------------------------------
# Hold is repaired on estimated wires, and a few routed paths come out below
# the margin. A register input under hold_target whose setup slack at SS
# exceeds setup_floor gets a buffer in front of it, placed beside it while
# every other cell stays where it is. This stage reads its own extraction,
# which read the engine's worst hold 1.7 ps better than sign-off did in
# release 1.1 (8.0 against 6.3 ps, run S4), and flat timing read it at
# 8.1 ps; hold_target 8 leaves about 6 ps at sign-off, and hold_keep 15
# above it, less the guard, keeps the same reserve where a hold buffer goes.
# On the extracted top the buffers of one round took 30 to 46 ps at SS with
# the crosstalk terms, so an input with setup_floor of 60 ps keeps 14 ps or
# more. The register port's address decode (reg_addr to u_registers.select)
# has 50 to 70 ps of setup there and loses up to 22 ps of hold to the
# crosstalk terms.
set hold_target  8
set setup_floor  60
set hold_buffer  BUFx2_ASAP7_75t_R
set hold_rounds  3
set short_pins   {}
# Each round reroutes the nets that it touches, and the new wires change the
# coupling and the timing windows of their neighbours: on the first engine
# whose repairs mend only endpoints that miss hold, one round of 58 buffers
# left the address decode path from reg_addr[12] to u_registers.select[8]
# at +0.2 ps at FF, 22 ps of it taken by the crosstalk terms, although no
# endpoint of that decode had been under the target before the round. A
# round runs again on the new extraction while endpoints are under the
# target, three rounds at most.
#
# Where the register input itself lacks the setup, the buffer goes in front
# of the latest cell input on the hold path whose worst setup path at SS
# keeps setup_floor: only the paths through that input pay for it, and every
# path through it gains the delay. In run S15 the decode from reg_addr to
# u_registers.select[0] to [5] kept 50 to 55 ps of setup at the registers,
# so it took no buffer, and the flat crosstalk reading at FF found
# select[4] at -0.6 ps, 21.6 ps under its plain slack. The input next to a
# port stays as it is, since the IDENT ECO takes the first cell behind each
# register port for the port buffer.
proc hold_buffer_pin {end} {
    set points [get_property $end points]
    set start  [get_full_name [get_property $end startpoint]]
    for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_full_name $pin] eq $start} break
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} continue
        set setup_paths [find_timing_paths -through $pin -path_delay max -scenes ss]
        if {![llength $setup_paths]} continue
        if {[get_property [lindex $setup_paths 0] slack] >= $::setup_floor} {
            return [get_full_name $pin]
        }
    }
    return ""
}
#
# Where no input on the path keeps setup_floor, an LVT cell on the hold path
# takes the RVT cell of the same size and footprint, which leaves every wire
# as it is and slows both edges (one cell a path in a round). Each LVT cell
# on the path is tried by query: swapped, the endpoint's hold and the worst
# setup path through the cell at SS read, and swapped back. The cell that
# gains the most hold while the setup through it keeps swap_keep takes the
# RVT cell. A buffer behind a port may be taken, since it stays a buffer
# (the IDENT ECO takes the first cell behind each register port as its port
# buffer); other cells on a port's net stay. In run S15 every input of the
# address decode had less than 60 ps of setup. In run S25 the engine's
# cascade inputs from casc_in_data to u_north_station.launch_data kept 27
# to 35 ps of setup and 1.6 to 4 ps of hold in this stage's reading, and
# the four tiles flat read launch_data[116] at -0.8 ps with the crosstalk
# terms; a floor of 30 ps on the setup before the swap, as before, took
# none of them, and the latest cell alone, a NAND2, gained 0.8 ps there
# (trial E1), where the port buffer loses 6.8 ps to the crosstalk terms.
set swap_keep 15
set slowed    {}
proc hold_slow_cell {end} {
    set points   [get_property $end points]
    set start    [get_full_name [get_property $end startpoint]]
    set endpoint [get_property $end endpoint]
    set before   [get_property $end slack]
    set best     ""
    set best_gain 0.0
    for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_full_name $pin] eq $start} break
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set faster [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $faster {_ASAP7_75t_R} slower]} continue
        if {![llength [get_lib_cells -quiet */$slower]]} continue
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $inputs]]] && ![string match BUF* $faster]} continue
        replace_cell $cell $slower
        set setup_paths [find_timing_paths -through $pin -path_delay max -scenes ss]
        set hold_paths  [find_timing_paths -to $endpoint -path_delay min]
        if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] >= $::swap_keep
            && [llength $hold_paths]} {
            set gain [expr {[get_property [lindex $hold_paths 0] slack] - $before}]
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list [get_full_name $cell] $slower]
            }
        }
        replace_cell $cell $faster
    }
    if {[llength $best]} {
        replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
    }
    return $best
}
#
# Where no input on the path keeps setup_floor, the long nets on the hold
# path are given double spacing first (rule signal_spaced), since the early
# edge loses what the coupled wire gives it: on the cascade inputs of run
# S25 the net behind the casc_in_data[116] port buffer (7.4 fF to the north
# station) lost 6.8 ps of hold at FF to the crosstalk terms, and the same
# wires lose 25 to 30 ps of setup at SS, where an RVT cell on that path
# cost 15 to 18 ps of setup for 2 to 2.5 ps of hold (trial E2). Nets whose
# pins span more than spaced_length take the rule; a path with none of them
# takes an RVT cell as above.
set spaced_length 15.0
set spaced_nets   {}
if {[$block findNonDefaultRule signal_spaced] eq "NULL"} {
    create_ndr -name signal_spaced -width *1 -spacing *2
}

# Half perimeter of a net's pins, in um.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0.0
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$::block getDbUnitsPerMicron]}
}

# Nets of a path longer than spaced_length without a rule of their own.
proc hold_path_nets {end} {
    set nets {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] ne "input"} continue
        set iterm [$::block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        if {[net_span $net] < $::spaced_length} continue
        lappend nets [$net getName]
    }
    return $nets
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set round_pins {}
    set round_swaps {}
    set round_nets {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set name [hold_buffer_pin $end]
        if {$name ne ""} {
            if {[lsearch -exact $round_pins $name] < 0} {
                lappend round_pins $name
            }
            continue
        }
        set nets [hold_path_nets $end]
        if {[llength $nets]} {
            foreach net $nets {
                dict set round_nets $net 1
            }
            continue
        }
        set swap [hold_slow_cell $end]
        if {[llength $swap]} {
            dict set round_swaps {*}$swap
        }
    }
    if {![llength $round_pins] && ![dict size $round_swaps] && ![dict size $round_nets]} break
    dict for {name slower} $round_swaps {
        lappend slowed "$name $slower"
    }
    if {![llength $round_pins] && ![dict size $round_nets]} {
        lassign [worst_slacks] setup hold
        puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d  to RVT %d, spaced 0" hold$round $setup $hold 0 0 0 [dict size $round_swaps]]
        continue
    }

    global_route -start_incremental
    set touched [dict keys $round_nets]
    foreach name $touched {
        [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule signal_spaced]
    }
    lappend spaced_nets {*}$touched
    set added {}
    foreach name $round_pins {
        set pin [get_pins $name]
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold -net_name eco_hold_net]
        lappend added [get_full_name $buffer]
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach net_name $touched {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco_hold_$round.rpt
    detailed_route \
        -output_drc               $reports_dir/eco_hold_drc_$round.rpt \
        -bottom_routing_layer     M2 \
        -top_routing_layer        M7 \
        -via_in_pin_bottom_layer  M1 \
        -via_in_pin_top_layer     M1 \
        -verbose                  1
    extract_corners $spef
    lassign [worst_slacks] setup hold
    puts $record [format "%-8s %10.1f %10.1f %8d %8d %8d  to RVT %d, spaced %d" hold$round $setup $hold 0 0 [llength $round_pins] [dict size $round_swaps] [dict size $round_nets]]
    lappend short_pins {*}$round_pins
}

puts $record ""
puts $record "Worst setup slack at SS and hold slack over both corners after each pass, in ps,"
puts $record "cells taken to LVT ($swapped in all), hold buffers taken off ($removed in all)"
puts $record "rows setup1 and setup2 count the cells that setup repair on the extracted top added"
puts $record "or resized, and hold buffers were added where routing left hold under $hold_target ps ([llength $short_pins]):"
foreach name $short_pins {
    puts $record "  $name"
}
puts $record "nets on hold paths given double spacing ([llength $spaced_nets]):"
foreach name $spaced_nets {
    puts $record "  $name"
}
puts $record "and LVT cells on hold paths taken to RVT ([llength $slowed]):"
foreach swap $slowed {
    puts $record "  $swap"
}
close $record
file delete $spef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports_dir/antenna_eco.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left after the ECO route"
}
check_placement -verbose -report_file_name $reports_dir/eco_placement.rpt
check_supplies $reports_dir/eco_supplies

write_db $::env(STAGE_OUT)
