# ---------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the spine
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement \
    -timing_driven \
    -routability_driven \
    -density   $::env(PLACE_DENSITY) \
    -pad_left  1 \
    -pad_right 1

write_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
