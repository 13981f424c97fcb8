# ---------------------------------------------------------------------------
# tapcell.tcl   Row cutting around macros, taps and end caps
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source [file dirname [info script]]/grid.tcl

# A 25 um step keeps every cell within the kit's 30 um of a tap. Row pieces
# narrower than two taps are dropped rather than left without one.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y \
    -row_min_width  1.0

write_db $::env(STAGE_OUT)
