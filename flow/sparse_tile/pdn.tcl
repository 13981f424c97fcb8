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

# ---------------------------------------------------------------------------
# Vias beside the macro pins
# ---------------------------------------------------------------------------
# Where an M5 strap crosses a macro's supply strap close to its west edge,
# the V4 array's M4 pad lands 32 nm from the signal pins there (M4.S.2, 40 nm,
# in the engine's DRC). Such vias are taken out. Each macro keeps its other
# crossings, one every 2.16 um.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set keep_clear [expr {int(0.300 * $dbu)}]
set removed    0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set zones {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        lappend zones [list [expr {[$box xMin] - $keep_clear}] [expr {[$box yMin] - $keep_clear}] \
                            [expr {[$box xMax] + $keep_clear}] [expr {[$box yMax] + $keep_clear}]]
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach zone $zones {
                    lassign $zone x0 y0 x1 y1
                    if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
                        odb::dbSBox_destroy $wire
                        incr removed
                        break
                    }
                }
            }
        }
    }
}
puts "pdn: $removed V4 arrays removed beside macro signal pins"

check_supplies $::env(REPORTS_DIR)/pdn_supplies

write_db $::env(STAGE_OUT)
