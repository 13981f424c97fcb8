# ---------------------------------------------------------------------------
# pdn.tcl   Power grid of the tile, supply pins on M6
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source [file dirname [info script]]/grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe  -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
# The core's M5 straps run on over the macros; these vias drop them onto the
# macros' M4 supply pins.
define_pdn_grid -macro -name macros -cells {fakeram_256x64 fakeram7_256x32} \
    -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies $::env(REPORTS_DIR)/pdn_supplies

write_db $::env(STAGE_OUT)
