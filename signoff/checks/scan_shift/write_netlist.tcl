# ---------------------------------------------------------------------------
# write_netlist.tcl   Gate netlist of one layout stage
# ---------------------------------------------------------------------------
read_db       $::env(STAGE_IN)
write_verilog $::env(NETLIST_OUT)
