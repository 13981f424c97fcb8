# ---------------------------------------------------------------------------
# load_corners.tcl   Open a top stage at the SS and FF corners
# ---------------------------------------------------------------------------
# The tile's loader serves the top unchanged: LIB_FILES and LIB_FILES_FF
# hold the tile's own view of each corner beside the cells.
source $::env(CORNER_SCRIPT)

set_thread_count $::env(NUM_CORES)

# The platform leaves M8 and M9 without resistance, which stops the supply
# checks on the top's mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set reports_dir $::env(REPORTS_DIR)
set stage_stem  [file rootname $::env(STAGE_OUT)]
