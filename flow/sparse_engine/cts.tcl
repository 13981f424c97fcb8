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
# Tree
# ---------------------------------------------------------------------------
# One tree from clk on the north edge down the spine. The tiles' clk pins
# are sinks with the clock tree delay of their views, so the tree reaches
# them that much ahead of the top's registers. The skew bound keeps the
# port registers near the mean arrival.
# Leaf clusters hold at most 40 sinks. With the tree builder's own limit
# (64) the tree held 359 buffers on the netlist of release 1.1, but 610 and
# 642 on two netlists of release 1.2, whose leaves mostly drove 10 to 29
# sinks, and the hold buffers and the ECO of IDENT suffered for it. The
# count does not fall steadily with the limit: on the netlist that gave 642,
# limits of 32, 40, 48 and 56 gave 396, 377, 376 and 607 buffers, and on the
# netlist of run S7 limits of 24, 32, 36, 40 and 48 gave 531, 435, 406, 375
# and 572 (recovery record, section 4). 40 gave the fewest on both.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -max_skew 25 \
    -sink_clustering_size 40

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
set delay_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set chain_cell  BUFx12f_ASAP7_75t_L
set chain_limit 4

proc tile_clock_shortfall {tile} {
    estimate_parasitics -placement
    set offset [dict get $::tile_clock_offsets $tile]
    expr {[mean_clock_arrival clk ss] + $offset - [tile_register_middle $tile ss $::env(TILE_LIB_SS)]}
}

set clock_record [open $reports_dir/tile_clock_delay.rpt w]
puts $clock_record [format "%-10s %10s %8s %-22s %10s" tile "before" buffers "sized buffer" "after"]
foreach tile {u_tile_nw u_tile_ne u_tile_se u_tile_sw} {
    set before [tile_clock_shortfall $tile]
    set pin    [$block findITerm $tile/clk]
    set box    [$pin getBBox]
    set inside [[$block findInst $tile] getBBox]
    set step   [expr {[$box xMin] <= [$inside xMin] + $dbu ? -3.0 : 3.0}]
    set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Whole buffers while more than half of the last one is missing.
    set chain {}
    set shortfall $before
    while {[llength $chain] < $chain_limit && $shortfall >= 5.0} {
        set buffer [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $tile/clk] \
            -location [list [expr {$x + $step}] $y] \
            -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay]
        lappend chain [get_full_name $buffer]
        set now [tile_clock_shortfall $tile]
        set added [expr {$shortfall - $now}]
        set shortfall $now
        if {$added <= 0.0} {
            error "cts: a buffer before $tile/clk added no delay"
        }
        if {$shortfall < $added / 2.0} break
    }

    # The buffer next to the pin is sized to trim the rest.
    set first "-"
    if {[llength $chain]} {
        set first [lindex $chain end]
        set best ""
        foreach cell $delay_cells {
            replace_cell [get_cells $first] $cell
            set left [expr {abs([tile_clock_shortfall $tile])}]
            if {$best eq "" || $left < $best} {
                set best $left
                set chosen $cell
            }
        }
        replace_cell [get_cells $first] $chosen
        set first "$chosen"
    }
    set after [tile_clock_shortfall $tile]
    puts $clock_record [format "%-10s %+10.1f %8d %-22s %+10.1f" $tile $before [llength $chain] $first $after]
}
puts $clock_record ""
puts $clock_record "Shortfall: the top's mean register arrival plus the tile's offset ($tile_clock_offsets),"
puts $clock_record "less the middle of the tile's register arrival (clk pin plus the view's clock tree"
puts $clock_record "delay), SS, in ps."
close $clock_record

global_connect
detailed_placement
global_connect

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

check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt
check_constrained $reports_dir/cts_constrained.rpt
report_corner_slacks $reports_dir/cts_timing.rpt

write_db $::env(STAGE_OUT)
