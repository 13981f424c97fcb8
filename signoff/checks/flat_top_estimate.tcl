# ---------------------------------------------------------------------------
# flat_top_estimate.tcl   Netlist and estimated parasitics of an unrouted top
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Layers and clock wire values of the top's own stages.
source $::env(ROUTING_LAYERS)
set_wire_rc -clock -layer M5

write_verilog $::env(TOP_NETLIST)
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
