# ---------------------------------------------------------------------------
# extract.tcl   Parasitics of a routed database at one corner
# ---------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
read_db $::env(STAGE_IN)

# The kit has one model in its extraction rules, which every corner takes.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
