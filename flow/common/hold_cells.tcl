# ---------------------------------------------------------------------------
# hold_cells.tcl   Delay cells for hold repair
# ---------------------------------------------------------------------------
# The platform's bar on *xp* cells also bars the four hold buffers HB1xp67 to
# HB4xp67, so hold repair padded with BUFx2 and BUFx4, which give 13 and
# 18 ps at FF for about 1 fF of load. HB4xp67 gives 37 ps in the area of a
# BUFx4 and HB2xp67 21 ps in that of a BUFx2 (RVT Liberty, FF, 10 ps input
# slew). Paths that need 40 to 80 ps behind an input port with a zero
# minimum delay, or 20 to 30 ps into a macro's 50 ps hold, took two to six
# buffers each. The RVT delay cells are freed for the hold passes alone: all
# other steps keep the bar, and the LVT delay cells, which give less delay,
# stay barred.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc allow_hold_cells {} {
    unset_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
}

proc bar_hold_cells {} {
    set_dont_use [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
}

# Hold repair in two passes: the first with the delay cells, with the paths
# from PLAIN_INPUTS and to PLAIN_OUTPUTS set aside, the second with the delay
# cells barred again, for those paths and whatever the first left. Either
# list may be empty. The plain paths are
# - the tile's cascade inputs, short of setup slack as well, where a delay
#   cell's slow edge cost the next gate more than the padding gave: with
#   delay cells on every path the tile missed setup on casc_in_ paths by
#   2.7 ps (probe P3 of the recovery record);
# - the engine's register port, whose first cell behind each input and last
#   cell before each output the IDENT ECO takes for the port buffer only if
#   it is a buffer (BUF): behind a delay cell it joined its cone to the bare
#   port and missed hold by 8 ps (run S6).
# OPTIONS go to each repair_timing call.
proc repair_hold_with_delay_cells {hold_margin plain_inputs plain_outputs args} {
    allow_hold_cells
    if {[llength $plain_inputs]} {
        set_false_path -hold -from $plain_inputs
    }
    if {[llength $plain_outputs]} {
        set_false_path -hold -to $plain_outputs
    }
    repair_timing -hold -hold_margin $hold_margin {*}$args
    if {[llength $plain_inputs]} {
        unset_path_exceptions -hold -from $plain_inputs
    }
    if {[llength $plain_outputs]} {
        unset_path_exceptions -hold -to $plain_outputs
    }
    bar_hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}$args
}
