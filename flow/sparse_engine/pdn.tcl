# ---------------------------------------------------------------------------
# pdn.tcl   Spine grid, M8-M9 mesh and tile supply taps
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails and the M5-M6 straps feed the spine's cells. M7 runs over the whole
# engine to reach the tile supply pins, and M8-M9 form the mesh that carries
# the engine's supply, with M9 as the pin layer. M9 lies every 10.8 um, so
# that the chip's grid can join the engine at every strap and no tile current
# runs more than 5.4 um along M8 to reach it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.800 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock V6 arrays put cuts 34 nm apart against the deck's 45 nm, and the
# default V8 arrays fail the GDS wire check, so both pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.340 0.080}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Tile grid
# ---------------------------------------------------------------------------
# The tiles bring their supply out as M6 straps and draw most of the
# engine's current. With only the core grid's M7 every 10.8 um and M8 every
# 21.6 um over them, sign-off read 3.7% of drop at the tiles' pins, most of
# it along the thin M7 straps between M8 crossings. Over each tile the grid
# is therefore four times as dense on M7 and twice as dense on M8, with wider
# M8 straps. M7 stays at 0.544 um, since the deck allows it no more than
# 0.64 um (M7.W.2). M7 carries no signal over the tiles, whose ports all face
# the spine.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells sparse_tile \
    -orient {R0 MY} -halo {1.080 0.540 1.080 0.540} -grid_over_boundary
add_pdn_stripe  -grid tile -layer M7 -width 0.544 -spacing 0.352 -pitch  2.700 -offset 1.000
add_pdn_stripe  -grid tile -layer M8 -width 1.800 -spacing 1.000 -pitch 10.800 -offset 1.500
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.340 0.080}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

pdngen

# ---------------------------------------------------------------------------
# Supply check
# ---------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies $reports_dir/pdn_supplies.rpt

set report [open $reports_dir/pdn.rpt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    incr cuts
                }
            }
        }
        puts $report [format "%-10s %-4s %5d M6-M7 vias" [$inst getName] $net_name $cuts]
    }
}
close $report

write_stage
