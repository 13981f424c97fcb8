# ---------------------------------------------------------------------------
# crosstalk_terms.tcl   Timing with the crosstalk terms of laypnr alone
# ---------------------------------------------------------------------------
# laypnr's set_signoff_aim adds several groups of terms to its timing. The
# project uses one group only: what switching neighbours do to a delay.
#
#   -coupling 2         late edges are put off by each net's share of coupled
#                       wire and by the neighbours whose timing windows meet
#                       it; early edges are hastened by that share and the
#                       input's slew (the gate's part is a fitted term, off
#                       below). Slews, limits and the parasitics read stay as
#                       they are. Below 1.2 V, which ASAP7 is, the same
#                       setting also charges slow edges at output ports,
#                       gives enables at plain clock gates a setup check and
#                       asks registers for more hold after short clock
#                       phases. The reading cannot take these apart from the
#                       coupling; the engine has no plain clock gates and one
#                       clock without short phases, which leaves the output
#                       port edges.
#   -share 1 -early 1   no factor on late or early data beyond the derates
#                       of the constraints.
#   -stacks 0 -pins 0   no terms for gates whose other inputs turn with them
#                       and none for the resistance within cells' pins.
#   -ports 0            port delays do not grow with a missed period; they
#                       are budgets in picoseconds, not shares.
#   -fitted_terms 0     none of the terms without a basis in wires (floors,
#                       weights by arc, kicks, long tables and the rest).
#   -layout 0           none of the layout parts (bare ports, virtual clocks
#                       that follow the tree, port growth, even trees, narrow
#                       misses, block copies, clock power); the constraints
#                       place the port delays against the tree themselves.
#   -port_growth 0      as -ports 0.
#   -crosstalk_terms 1  the terms above are on.
#   -noise_cures        left as the settings file sets it (0): no blanket
#                       buffering of nets into or over blocks.
#
# With these settings and -coupling 1 instead of 2, laypnr's slack equals
# its plain timing on the same parasitics (run record Crosstalk baseline),
# so the difference between the two readings is the crosstalk alone.
#
# crosstalk_terms on|off switches the group in the current session.
proc crosstalk_terms {state} {
    switch -- $state {
        on {
            set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
            set_signoff_parts -fitted_terms 0 -layout 0 -port_growth 0 -crosstalk_terms 1
        }
        quiet {
            # The same aim without the coupling terms, for the check of the
            # reading itself.
            set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -pins 0
            set_signoff_parts -fitted_terms 0 -layout 0 -port_growth 0 -crosstalk_terms 1
        }
        off {
            set_signoff_aim -off
        }
        default {
            error "crosstalk_terms: state must be on, quiet or off, not $state"
        }
    }
}
