# ---------------------------------------------------------------------------
# scan_stitch.tcl   Top chains stitched by placed location
# ---------------------------------------------------------------------------
# The tile's stitch runs here with SCAN_CHAINS set to four, so that it uses
# only scan_in[3:0] and scan_out[3:0]. Ports 4 to 19 already reach the tile
# chains in the netlist, through the RTL's scan stages, and stay as they are.
if {$::env(SCAN_CHAINS) != 4} {
    error "scan_stitch: the top has four chains of its own, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}
#
# The tiles' chains pass one scan stage of the top on the way in and one on
# the way out (scan_in_stage and scan_out_stage in the RTL). Those flops shift
# with the tile's chain, SI on their D net as the swap left it, and stay out
# of the top's walk.
set ::scan_stage_pattern {scan_*_stage*}
source $::env(SCAN_STITCH_SCRIPT)
if {$::scan_staged != 32} {
    file delete $::env(STAGE_OUT)
    error "scan_stitch: $::scan_staged scan stages found, the sixteen tile chains need 32"
}
puts "scan_stitch: $::scan_staged scan stages of the tile chains left out of the top's chains"
