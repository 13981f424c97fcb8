# ---------------------------------------------------------------------------
# scan_stitch.tcl   Top chains stitched by placed location
# ---------------------------------------------------------------------------
# The tile's stitch runs here with SCAN_CHAINS set to four, so that it uses
# only scan_in[3:0] and scan_out[3:0]. Ports 4 to 19 already reach the tile
# chains in the netlist and must stay as they are.
if {$::env(SCAN_CHAINS) != 4} {
    error "scan_stitch: the top has four chains of its own, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}
source $::env(SCAN_STITCH_SCRIPT)
