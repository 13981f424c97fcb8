# ---------------------------------------------------------------------------
# scan_swap.tcl   Scan flops in place of the top's own flops
# ---------------------------------------------------------------------------
# The tile's swap serves the top as it is. The tiles are blocks with their
# chains inside, so only the top's own flops are swapped.
source $::env(SCAN_SWAP_SCRIPT)

write_def [file rootname $::env(STAGE_OUT)].def
