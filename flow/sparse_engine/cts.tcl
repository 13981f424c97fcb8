# ---------------------------------------------------------------------------
# cts.tcl   Clock tree of the spine, balanced to the tiles
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/clock_report.tcl

# ---------------------------------------------------------------------------
# East channel
# ---------------------------------------------------------------------------
# The channel between u_tile_ne and u_tile_se has no pins, yet the placer
# fills its first 30 um with spine logic, whose wires then crowd the mouth
# beside the tiles' pins (2,000 tracks over at global routing). A blockage
# for the length of one legalization moves those cells into the spine. It
# is taken away again because the channel's taps lie under it.
set north_east [[$block findInst u_tile_ne] getBBox]
set south_east [[$block findInst u_tile_se] getBBox]
set channel_blockage [odb::dbBlockage_create $block \
    [$north_east xMin] [$south_east yMax] [[$block getDieArea] xMax] [$north_east yMin]]
detailed_placement
odb::dbBlockage_destroy $channel_blockage

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Trunk and taps
# ---------------------------------------------------------------------------
# A root buffer beside clk on the north edge drives a trunk of two levels
# down the spine, with one tap for each station and one for each tile's clk
# pin (clock_trunk.tcl). With one tree from the port, the tree builder gave 375
# to 642 buffers on the same placement for leaf limits of 24 to 64, with no
# steady trend (recovery record, section 4), so its size was a setting
# searched, not a structure.
source [file dirname [info script]]/clock_trunk.tcl
source $::env(FLOW_COMMON)/clock_rules.tcl
set tap_nets [build_clock_trunk $reports_dir/clock_trunk.rpt]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree below each tap
# ---------------------------------------------------------------------------
# The builder first builds the tree behind each clock gate, then the tree
# below each tap with the gates as sinks, so that it sees the gates' own
# delay. The skew bound keeps the port registers near the mean arrival.
# The clock nets take their routing rules before the taps are balanced.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -max_skew 25 \
    -sink_clustering_size 40 \
    -clk_nets [gated_clock_nets] \
    -apply_ndr none
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -max_skew 25 \
    -sink_clustering_size 40 \
    -clk_nets $tap_nets \
    -apply_ndr none
apply_clock_rules clk $reports_dir/clock_rules.rpt
balance_taps $tap_nets $reports_dir/clock_trunk.rpt

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tiles' registers on the top's mean
# ---------------------------------------------------------------------------
# The tree balances each tile's clk pin against the late end of the view's
# clock tree delay, so the registers inside a tile, which sit midway in that
# range, were clocked 14 to 24 ps before the top's registers at SS. The tile's
# port shares count from its mean register arrival, so that offset came off
# every input share, and the hold margin of the stations behind the tiles'
# cascade outputs lost it too. Buffers in front of each tile's clk pin now
# place the middle of its registers' arrival at the top's mean plus the
# tile's offset in TILE_CLOCK_OFFSETS at SS. The buffer next to the pin is
# sized last to trim.
set ::clock_tree_built 1
set tile_clock_offsets {}
foreach item $::env(TILE_CLOCK_OFFSETS) {
    lassign [split $item =] tile offset
    dict set tile_clock_offsets $tile $offset
}
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set chain_cell  BUFx12f_ASAP7_75t_L
set chain_limit 12

proc tile_clock_shortfall {tile {corner ss}} {
    estimate_parasitics -placement
    set offset [dict get $::tile_clock_offsets $tile]
    set view [expr {$corner eq "ss" ? $::env(TILE_LIB_SS) : $::env(TILE_LIB_FF)}]
    expr {[mean_clock_arrival clk $corner] + $offset - [tile_register_middle $tile $corner $view]}
}

proc tile_clock_cost {tile} {
    expr {max(abs([tile_clock_shortfall $tile ss]), abs([tile_clock_shortfall $tile ff]))}
}

set untrimmed {}
set clock_record [open $reports_dir/tile_clock_delay.rpt w]
puts $clock_record [format "%-10s %10s %8s %-44s %10s %10s" tile "before" buffers "sized buffers" "after SS" "after FF"]
foreach tile {u_tile_nw u_tile_ne u_tile_se u_tile_sw} {
    set before [tile_clock_shortfall $tile]
    set pin    [$block findITerm $tile/clk]
    set box    [$pin getBBox]
    set inside [[$block findInst $tile] getBBox]
    set step   [expr {[$box xMin] <= [$inside xMin] + $dbu ? -3.0 : 3.0}]
    set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Whole buffers while a whole one is missing; the last two are then
    # sized, slow cells among them, to what leaves the tile nearest the
    # top's mean at the worse of SS and FF. Sized at SS alone, a chain whose
    # second buffer overshot left u_tile_ne 7.6 ps before the mean on one
    # placement.
    set chain {}
    set shortfall $before
    while {[llength $chain] < $chain_limit && $shortfall >= 5.0} {
        set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $tile/clk] \
            -location [list [expr {$x + $step}] $y] \
            -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay]
        apply_clock_rules clk $reports_dir/clock_rules.rpt
        lappend chain [get_full_name $buffer]
        set now [tile_clock_shortfall $tile]
        set added [expr {$shortfall - $now}]
        set shortfall $now
        if {$added <= 0.0} {
            error "cts: a buffer before $tile/clk added no delay"
        }
        if {$shortfall < $added} break
    }

    set sized {}
    foreach round {1 2} {
        foreach name [lrange $chain end-1 end] {
            set best ""
            foreach cell $delay_cells {
                replace_cell [get_cells $name] $cell
                set left [tile_clock_cost $tile]
                if {$best eq "" || $left < $best} {
                    set best $left
                    set chosen $cell
                }
            }
            replace_cell [get_cells $name] $chosen
        }
    }
    set sized [lmap name [lrange $chain end-1 end] {get_property [get_cells $name] ref_name}]
    set after_ss [tile_clock_shortfall $tile ss]
    set after_ff [tile_clock_shortfall $tile ff]
    puts $clock_record [format "%-10s %+10.1f %8d %-44s %+10.1f %+10.1f" $tile $before [llength $chain] \
        [expr {[llength $sized] ? [join $sized { }] : "-"}] $after_ss $after_ff]
    if {max(abs($after_ss), abs($after_ff)) > 10.0} {
        lappend untrimmed "$tile [format {%+.1f ps at SS, %+.1f ps at FF} $after_ss $after_ff]"
    }
}
puts $clock_record ""
puts $clock_record "Shortfall: the top's mean register arrival plus the tile's offset ($tile_clock_offsets),"
puts $clock_record "less the middle of the tile's register arrival (clk pin plus the view's clock tree"
puts $clock_record "delay), in ps: before the buffers at SS, after them at SS and FF."
close $clock_record
if {[llength $untrimmed]} {
    error "cts: tiles beyond 10 ps of the top's mean: [join $untrimmed {, }]"
}

# The clock gates' trees, then the register leaves, on the mean at both
# corners (clock_trunk.tcl).
apply_clock_rules clk $reports_dir/clock_rules.rpt
balance_gates $reports_dir/clock_gates.rpt
apply_clock_rules clk $reports_dir/clock_rules.rpt
trim_leaves $reports_dir/clock_leaves.rpt
drop_idle_clock_buffers $reports_dir/clock_idle.rpt

global_connect
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Routing rules of the clock nets
# ---------------------------------------------------------------------------
# Every clock net of the top, the nets into the tiles' clk pins among them,
# gets its rule (flow/common/clock_rules.tcl).
apply_clock_rules clk $reports_dir/clock_rules.rpt

# ---------------------------------------------------------------------------
# Port delays against the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------
# The top's own chains follow the leaves of the tree that now stands. The
# scan stages of the tile chains stay where they are.
source $::env(FLOW_COMMON)/scan_reorder.tcl
reorder_scan_chains $reports_dir/scan_reorder.rpt {scan_*_stage*}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
report_level_clocks $reports_dir/clock_tree.rpt \
    [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]
report_clock_skew -digits 1 >> $reports_dir/clock_tree.rpt
report_clock_skew -hold -digits 1 >> $reports_dir/clock_tree.rpt
report_cts -out_file $reports_dir/clock_tree_cells.rpt
report_register_spread $reports_dir/clock_spread.rpt {ss ff}

check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt
check_constrained $reports_dir/cts_constrained.rpt
report_corner_slacks $reports_dir/cts_timing.rpt

write_db $::env(STAGE_OUT)
