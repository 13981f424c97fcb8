# ---------------------------------------------------------------------------
# layout_settings.tcl   Settings of laypnr that OpenROAD does not have
# ---------------------------------------------------------------------------
# Sourced by the layout stages' loader after the database is read
# (LAYOUT_SETTINGS, from tools.mk). laypnr keeps these settings in the .odb.
#
# Noise cures. Without set_signoff_aim, laypnr's repair_design still buffers
# nets into or over hardened blocks for sharper edges against crosstalk
# (RSZ-9972, "net(s) into or over blocks that need sharper edges"). No limit
# of the engine or the tile asks for that: the slew limit is Liberty's
# 320 ps, and sign-off has no noise check. At the engine's global route it
# put 6,524 buffers on 6,167 nets (release 1.1, run S4), a third of all the
# cells that layout added there. With the cures off, repair_design buffers
# for slew, capacitance, fanout and wire length alone.
set_signoff_parts -noise_cures 0

# Crosstalk. Timing, repairs and reports of every stage from the clock tree
# on count what switching neighbours do to late and early edges, and
# nothing else beyond the constraints (tools/crosstalk_terms.tcl). Repairs
# then sharpen the edges and pad the early paths that the coupled wires
# need, by their timing windows, where the blanket cure above would buffer
# every net into or over a block.
source [file join [file dirname [info script]] crosstalk_terms.tcl]
crosstalk_terms on
