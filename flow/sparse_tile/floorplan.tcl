# ---------------------------------------------------------------------------
# floorplan.tcl   Tile outline, weight macros and port pins
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/grid.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN_NAME)
read_sdc_strict $::env(SDC_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at the target
# utilization, in the proportions of the first estimate (140 x 101 um). It is
# never lower than two macro rows with their halos and a 14 um band of rows
# between them, which is the shortest band that still gets taps. A flop is
# counted at the size of its scan twin, which replaces it after the
# floorplan, so that the placed tile meets the utilization with scan in.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}
set core_area  [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

set value_master [[ord::get_db] findMaster fakeram_256x64]
set index_master [[ord::get_db] findMaster fakeram7_256x32]
set macro_height [expr {[$value_master getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set height     [expr {sqrt($core_area * 101.0 / 140.0)}]
set least      [expr {2 * ($macro_height + $macro_halo_y) + 14.0}]
set height     [expr {max($height, $least)}]
set rows       [expr {2 * int(ceil($height / $row_height / 2))}]
set height     [expr {$rows * $row_height}]
set sites      [expr {int(ceil($core_area / $height / $site_width))}]
set width      [expr {$sites * $site_width}]

# Four rows of margin to the die edge keep the M6 straps clear of the pins.
set margin     [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Slots pair a value macro with the index macro of the same slot number. The
# south row holds the first half of the slots and the north row the rest, the
# lower slot of each row on the inside. Within a slot the index macro is on
# the west, nearer the decoders. Every macro stays R0 so that its pins face
# the logic, and a channel of two x halos lies in front of every column.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set values  [macros_of $value_master]
set indexes [macros_of $index_master]
if {[llength $values] != [llength $indexes] || [llength $values] % 2} {
    error "expected equal, even counts of value and index macros: [llength $values] and [llength $indexes]"
}
set per_row [expr {[llength $values] / 2}]

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set row_y [list $core_ly [snap_down [expr {$core_uy - $macro_height}] $core_ly $row_height]]

# The macro pins are M4 stubs on the west edge, and the router reaches them
# only on an M4 track. Each row is moved onto the track grid, the south row
# up and the north row down, so that both stay inside the core.
set m4_grid   [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first  [expr {[lindex $m4_tracks 0] / double($dbu)}]
set m4_pitch  [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]
set pin_box   [[lindex [[$value_master findMTerm clk] getMPins] 0] getBBox]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set south     [expr {[snap_down [expr {[lindex $row_y 0] + $pin_y}] $m4_first $m4_pitch] - $pin_y}]
if {$south < [lindex $row_y 0] - 1e-6} {
    set south [expr {$south + $m4_pitch}]
}
set north     [expr {[snap_down [expr {[lindex $row_y 1] + $pin_y}] $m4_first $m4_pitch] - $pin_y}]
set row_y     [list [expr {round($south * $dbu) / double($dbu)}] [expr {round($north * $dbu) / double($dbu)}]]
for {set row 0} {$row < 2} {incr row} {
    set x $core_ux
    for {set position [expr {$per_row - 1}]} {$position >= 0} {incr position -1} {
        set slot [expr {$row * $per_row + $position}]
        foreach name [list [lindex $values $slot] [lindex $indexes $slot]] {
            set master [[$block findInst $name] getMaster]
            set x [snap_down [expr {$x - [$master getWidth] / double($dbu)}] $core_lx $site_width]
            place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation R0 -exact
            [$block findInst $name] setPlacementStatus FIRM
            set x [expr {$x - 2 * $macro_halo_x}]
        }
    }
}
check_macros

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every port sits on the west edge. M4 carries the cascade, with bit i of
# casc_in beside bit i of casc_out, so the hop between mirrored partners runs
# straight across the spine. M6 carries the rest in data-flow order from
# south to north: the write words of the south slots, the write and step
# controls and data, clock, reset, test and status, then the write words of
# the north slots. M6 pins keep clear of the M6 strap pairs.
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    lsort -dictionary $found
}
proc bits {name first last} {
    set found {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    return $found
}

set cascade {}
foreach input [concat [ports_like casc_in_valid] [ports_like casc_in_slot] [ports_like casc_in_data*]] {
    set output [string map {casc_in_ casc_out_} $input]
    if {[$block findBTerm $output] eq "NULL"} {
        error "$input has no partner $output"
    }
    lappend cascade $input $output
}

set value_bits [expr {[llength [ports_like wr_data*]] * 2 / 3}]
set value_half [expr {$value_bits / 2}]
set index_half [expr {($value_bits + [llength [ports_like wr_data*]]) / 2}]
set south [concat [bits wr_data 0 [expr {$value_half - 1}]] [bits wr_data $value_bits [expr {$index_half - 1}]]]
set north [concat [bits wr_data $value_half [expr {$value_bits - 1}]] [bits wr_data $index_half [expr {[llength [ports_like wr_data*]] - 1}]]]
set middle [concat [ports_like wr_valid] [ports_like wr_addr*] \
                   [ports_like step_valid] [ports_like step_mode] [ports_like step_first] \
                   [ports_like step_last] [ports_like step_addr*] [ports_like step_data*] \
                   [ports_like clk] [ports_like rst_n] [ports_like scan_en] [ports_like test_mode] \
                   [ports_like scan_in*] [ports_like scan_out*] [ports_like status_*]]
set placed [concat $cascade $south $middle $north]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend middle [$bterm getName]
    }
}
set upper [concat $south $middle $north]

# Tracks on the west edge at least a micron from the corners.
proc edge_tracks {layer keep_out} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set found {}
    foreach y [$grid getGridY] {
        set y [expr {$y / double($dbu)}]
        if {$y < [$die yMin] / double($dbu) + 1.0 || $y > [$die yMax] / double($dbu) - 1.0} continue
        set clear 1
        foreach {low high} $keep_out {
            if {$y > $low && $y < $high} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend found $y
        }
    }
    return $found
}

proc spread_pins {names layer tracks} {
    if {[llength $names] * 2 > [llength $tracks]} {
        error "[llength $names] pins need twice as many $layer tracks, [llength $tracks] free"
    }
    set step [expr {double([llength $tracks]) / [llength $names]}]
    set index 0
    foreach name $names {
        set y [lindex $tracks [expr {int($index * $step)}]]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        incr index
    }
}

# Strap pairs start at their offset, centre to centre, one width and one
# spacing apart; pins keep 0.1 um off either side.
set strap_bands {}
for {set y [expr {$core_ly + $m6_offset}]} {$y < $core_uy} {set y [expr {$y + $m6_pitch}]} {
    lappend strap_bands [expr {$y - $m6_width / 2 - 0.1}] [expr {$y + 1.5 * $m6_width + $m6_spacing + 0.1}]
}
spread_pins $cascade M4 [edge_tracks M4 {}]
spread_pins $upper   M6 [edge_tracks M6 $strap_bands]

set_routing_layers -signal M2-M6 -clock M2-M6

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "%-24s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-24s %10.1f um2" "macros" $macro_area]
puts $report [format "%-24s %10.2f x %.2f um" "core" $width $height]
puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "%-24s %10d on M4, %d on M6" "pins" [llength $cascade] [llength $upper]]
close $report

write_db $::env(STAGE_OUT)
