# ---------------------------------------------------------------------------
# cts.tcl   Register clock tree with the macros on its leaves
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# Left on the net, the eight macro clock pins (25 fF each) would get a tree
# of their own, balanced apart from the registers. They come off the net
# here and are hung on the register tree once it stands.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
if {[llength $macro_pins] != 8} {
    error "expected 8 macro clock pins on clk, found [llength $macro_pins]"
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# LVT buffers of x8 and up, a BUFx24 at the root. The skew bound keeps the
# tree builder from spending skew on data paths, so that the port registers
# stay near the mean arrival.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -max_skew 25 \
    -apply_ndr none

# The clock nets take their routing rules at once, since the macro buffers
# and the port registers below are placed by the arrivals that follow from
# them (flow/common/clock_rules.tcl).
source $::env(FLOW_COMMON)/clock_rules.tcl
apply_clock_rules clk $::env(REPORTS_DIR)/clock_rules.rpt

# ---------------------------------------------------------------------------
# Macro clock buffers
# ---------------------------------------------------------------------------
# The leaf buffers of the ungated tree are found by walking it from the
# port. Each macro gets a BUFx12f next to its clock pin, fed from the input
# of the parent of the nearest leaf buffer. Its own buffer and wire then
# bring the macro close to the registers' mean arrival, and never far after
# it, where hold at its inputs (50 ps in its view) would grow.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                set leaf 1
            }
        }
        set driver [$net getFirstOutput]
        if {$leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaf_buffers [$driver getInst]
        }
    }
    set frontier $next
}
if {![llength $leaf_buffers]} {
    error "no leaf buffer found on the ungated tree"
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach iterm $macro_pins {
    lassign [pin_center $iterm] pin_x pin_y
    set nearest {}
    set best    -1
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best < 0 || $distance < $best} {
            set best    $distance
            set nearest $leaf
        }
    }
    set feed   [[$nearest findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
    set net    [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - round(3.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------
# The chains follow the leaves of the tree that now stands. The order comes
# before the port registers are judged, since each chain's last register
# launches its scan_out port.
source $::env(FLOW_COMMON)/scan_reorder.tcl
reorder_scan_chains $::env(REPORTS_DIR)/scan_reorder.rpt

# ---------------------------------------------------------------------------
# Port registers on the mean
# ---------------------------------------------------------------------------
# The port shares count from the registers' mean arrival, and the tree
# builder keeps only 25 ps of skew around it. A register that launches an
# output port and is clocked late, or that captures an input port and is
# clocked early, spends that skew out of the share, where crosstalk then
# finds a path short (status_nan at +25 ps lost 19 ps to coupled
# neighbours). Such a register on the ungated tree moves to the nearest
# leaf within leaf_reach whose arrival at SS lies nearer the mean.
set leaf_reach   25.0
set port_window  10.0
estimate_parasitics -placement
set ::clock_tree_built 1
set mean_arrival [mean_clock_arrival clk ss]

# A register clock pin's arrival at SS, midway between its early and late
# arrival, as the tile's mean and the port delays' reference take it. From
# release 1.3 to 1.5 the late arrival was set against that mean, which put
# a register at the mean some 10 ps late and left early capture registers
# alone down to 20 ps before it.
proc mid_arrival {pin_name} {
    with_output_to_variable text {
        report_arrival -scene ss -digits 2 [get_pins $pin_name]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

set leaf_arrivals {}
foreach leaf $leaf_buffers {
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            dict set leaf_arrivals [$net getName] [list [mid_arrival "[[$iterm getInst] getName]/CLK"] [$leaf getLocation]]
            break
        }
    }
}

set launching [get_cells -quiet [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set capturing [get_cells -quiet [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]]
set moved {}
foreach {cells side} [list $launching late $capturing early] {
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {![dict exists $leaf_arrivals [$net getName]] || [dict exists $moved [$inst getName]]} continue
        set offset [expr {[lindex [dict get $leaf_arrivals [$net getName]] 0] - $mean_arrival}]
        if {($side eq "late" && $offset <= $port_window) || ($side eq "early" && $offset >= -$port_window)} continue
        lassign [$inst getLocation] x y
        set best ""
        dict for {name entry} $leaf_arrivals {
            lassign $entry arrival place
            set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
            if {$distance > $leaf_reach || abs($arrival - $mean_arrival) >= abs($offset) - 5.0} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best]
        dict set moved [$inst getName] [list [$net getName] $best $offset]
    }
}
set channel [open $::env(REPORTS_DIR)/port_registers.rpt w]
puts $channel "mean register arrival at SS [format %.1f $mean_arrival] ps; port registers moved: [dict size $moved]"
dict for {name entry} $moved {
    lassign $entry from to offset
    puts $channel [format "  %-60s %+6.1f ps  %s -> %s" $name $offset $from $to]
}
close $channel

# ---------------------------------------------------------------------------
# Cascade lanes after the mean
# ---------------------------------------------------------------------------
# The cascade lanes' registers capture casc_in through the 48-bit add, the
# tile's longest input paths (the inside part of casc_in's share), and
# launch casc_out, whose inside part is a register and the port's wires.
# In run S25 the adders met the sign-off setup with 16.5 ps and lost 17 to
# 20 ps of it to the crosstalk terms, a little on every stage of the add,
# while casc_out kept 34 ps with them, the lanes' registers stood 0 to 3 ps
# after the tile's mean, and the routed ECO found no cell change on the
# adders that gained time, even at a higher price of area for time or at
# high effort (trials Z1, Z2). Each lane's clock gate and the leaf buffers
# below it are therefore sized so that the lane's registers stand nearest
# cascade_offset after the tile's mean at SS: the adders gain that much and
# casc_out spends it, and the hold repair pads the short paths from casc_in
# to the sum bits that the later clock leaves short. Trials from run S25's
# placement: a delay buffer in front of each gate added 15 to 17 ps at the
# least (Z4); sized for 8 ps, the adders kept +2.6 ps with the crosstalk
# terms but the layout added 6,312 cells, over the tile's 5,969 (Z7); for
# 5 ps, +9.9 ps, hold +3.7 ps at FF and 5,902 cells (Z8).
set cascade_offset 5.0
set cascade_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                        ICGx5_ASAP7_75t_L}
set cascade_leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                        BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                        BUFx12f_ASAP7_75t_L}

# Buffers on a clock gate's output net and the clock pins of the registers
# below them; the gate drives its registers through one level of buffers.
proc lane_tree {gate} {
    set buffers {}
    set pins    {}
    set net [[[$::block findInst $gate] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "cts: $gate drives [$inst getName] without a buffer"
        }
        lappend buffers [$inst getName]
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {[[$load getMTerm] getName] ne "CLK"} {
                error "cts: [$inst getName] drives [[$load getInst] getName] below $gate"
            }
            lappend pins "[[$load getInst] getName]/CLK"
        }
    }
    if {![llength $pins]} {
        error "cts: no register below $gate"
    }
    list $buffers $pins
}

# Mean arrival of the pins at SS (mid_arrival).
proc lane_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

estimate_parasitics -placement
set cascade_mean   [mean_clock_arrival clk ss]
set cascade_target [expr {$cascade_mean + $cascade_offset}]
set cascade_gates  [lsort [lmap cell [get_cells -hierarchical u_cascade.g_sum*.u_output_gate.u_icg] {get_full_name $cell}]]
if {[llength $cascade_gates] != 8} {
    error "cts: expected 8 cascade lane clock gates, found [llength $cascade_gates]"
}
set channel [open $::env(REPORTS_DIR)/cascade_lanes.rpt w]
puts $channel [format "Cascade lanes: tile mean %.1f ps at SS, target %+.1f ps from it" $cascade_mean $cascade_offset]
puts $channel [format "%-40s %5s %8s %-34s %-34s %8s" gate regs before "cells before" "cells after" after]
foreach gate $cascade_gates {
    lassign [lane_tree $gate] buffers pins
    set before [lane_mean_arrival $pins]
    set was "[get_property [get_cells $gate] ref_name] [get_property [get_cells [lindex $buffers 0]] ref_name]"
    set best ""
    foreach gate_cell $cascade_gate_cells {
        replace_cell [get_cells $gate] $gate_cell
        foreach leaf_cell $cascade_leaf_cells {
            foreach buffer $buffers {
                replace_cell [get_cells $buffer] $leaf_cell
            }
            set gap [expr {abs([lane_mean_arrival $pins] - $cascade_target)}]
            if {$best eq "" || $gap < $best} {
                set best   $gap
                set chosen [list $gate_cell $leaf_cell]
            }
        }
    }
    lassign $chosen gate_cell leaf_cell
    replace_cell [get_cells $gate] $gate_cell
    foreach buffer $buffers {
        replace_cell [get_cells $buffer] $leaf_cell
    }
    puts $channel [format "%-40s %5d %+8.1f %-34s %-34s %+8.1f" $gate [llength $pins] [expr {$before - $cascade_mean}] \
        $was "$gate_cell $leaf_cell" [expr {[lane_mean_arrival $pins] - $cascade_mean}]]
}
puts $channel "Arrivals are the lane registers' mean arrival at SS (midway between early and late), in ps from the tile's mean."
close $channel
global_connect
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Routing rules of the clock nets
# ---------------------------------------------------------------------------
# The macro buffers' nets and the moved leaves get their rules too
# (flow/common/clock_rules.tcl).
apply_clock_rules clk $::env(REPORTS_DIR)/clock_rules.rpt

# ---------------------------------------------------------------------------
# Port delays against the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
# The mean arrival at the registers is the tile's insertion delay, which the
# top balances its own tree against.
report_clock_arrivals $::env(REPORTS_DIR)/clock_tree.rpt
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/clock_tree.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/clock_tree.rpt
report_cts -out_file $::env(REPORTS_DIR)/clock_tree_cells.rpt

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_placement.rpt
check_constrained $::env(REPORTS_DIR)/cts_constrained.rpt
report_wns
report_tns

write_db $::env(STAGE_OUT)
