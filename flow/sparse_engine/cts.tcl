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
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -max_skew 25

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
