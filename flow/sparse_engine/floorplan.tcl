# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, spine, tile placement and top pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set tiles [$inst getName] $inst
    }
}
foreach name {u_tile_nw u_tile_ne u_tile_se u_tile_sw} {
    if {![dict exists $tiles $name]} {
        error "floorplan: tile instance $name is missing from the netlist"
    }
}
set tile_master [[dict get $tiles u_tile_nw] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# ---------------------------------------------------------------------------
# Grid and margins (um)
# ---------------------------------------------------------------------------
# Tiles sit on the site grid in x and on a 0.192 um grid in y: four M4 and
# three M6 pitches, so the tile pins land on the top's tracks in both
# orientations.
set grid          0.192
set row_height    0.270
set site_width    0.054
set core_inset    0.540
set edge_margin   [snap_up $core_inset $grid]
set tile_halo_x   1.080
set tile_halo_y   0.540
set channel_least 10.0

# Pins use every other track on M5 and M7, which gives 1/0.096 + 1/0.128
# slots per micron. Cascade bit i takes the same slot on both edges, and the
# other north and south pins take slots of their own.
set pin_pitch_m4  0.096
set pin_pitch_m5  0.096
set pin_pitch_m6  0.128
set pin_pitch_m7  0.128
set pin_depth     0.400
set pin_margin    2.000

# Scan flops, repair buffers and the clock tree are expected to add a
# quarter to the netlist's cell area.
set spine_util    0.55
set cell_growth   1.25

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set cascade_bits {}
foreach name [port_names casc_in_*] {
    regsub {^casc_in_} $name {} suffix
    if {![llength [get_ports -quiet casc_out_$suffix]]} {
        error "floorplan: casc_in_$suffix has no casc_out_$suffix"
    }
    lappend cascade_bits $suffix
}
set north_ports [concat [port_names clk] [port_names rst_n] [port_names op_*]]
set south_ports [concat [port_names res_*] [port_names reg_*] [port_names scan_*] [port_names test_mode]]
set west_ports  [port_names wl_*]

set slot_count [expr {[llength $cascade_bits] + [llength $north_ports] + [llength $south_ports]}]

# ---------------------------------------------------------------------------
# Spine width
# ---------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

set tile_south_y  $edge_margin
set tile_north_y  [snap_up [expr {$tile_south_y + $tile_height + $channel_least}] $grid]
set channel       [expr {$tile_north_y - $tile_south_y - $tile_height}]
set die_height    [snap_up [expr {$tile_north_y + $tile_height + $edge_margin}] $row_height]

set slots_per_um  [expr {1.0 / $pin_pitch_m5 + 1.0 / $pin_pitch_m7}]
# The spine takes the wider of two widths: the one that holds every pin slot
# at its ends and the one that holds the cells at the planned utilization.
set spine_pins    [expr {$slot_count / $slots_per_um + 2 * $pin_margin}]
set channel_area  [expr {2 * $tile_width * ($channel - 2 * $tile_halo_y)}]
set spine_cells   [expr {($cell_area * $cell_growth / $spine_util - $channel_area) / ($die_height - 2 * $core_inset)}]
set spine_width   [expr {max($spine_pins, $spine_cells)}]

set west_x        $core_inset
set spine_x       [expr {$west_x + $tile_width}]
set east_x        [snap_up [expr {$spine_x + $spine_width}] $site_width]
set spine_width   [expr {$east_x - $spine_x}]
set die_width     [snap_up [expr {$east_x + $tile_width + $core_inset}] $site_width]

puts [format "floorplan: cells %.0f um2, spine for pins %.2f um, for cells %.2f um" \
    $cell_area $spine_pins $spine_cells]
puts [format "floorplan: outline %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    $die_width $die_height $spine_width $channel]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset \
                    [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
    -site      $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Tile placement
# ---------------------------------------------------------------------------
# West tiles are mirrored about the y axis so that their port edge faces the
# spine. Cascade bit i of u_tile_nw then faces bit i of u_tile_ne.
place_macro -macro_name u_tile_nw -location [list $west_x $tile_north_y] -orientation MY -exact
place_macro -macro_name u_tile_sw -location [list $west_x $tile_south_y] -orientation MY -exact
place_macro -macro_name u_tile_ne -location [list $east_x $tile_north_y] -orientation R0 -exact
place_macro -macro_name u_tile_se -location [list $east_x $tile_south_y] -orientation R0 -exact

foreach name [dict keys $tiles] {
    set inst [dict get $tiles $name]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f .. %.3f %.3f" $name [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
check_macros

# ---------------------------------------------------------------------------
# Pin slots
# ---------------------------------------------------------------------------
proc track_positions {layer_name axis lower upper step} {
    set layer [$::tech findLayer $layer_name]
    set track_grid [$::block findTrackGrid $layer]
    if {$axis eq "x"} {
        set coords [$track_grid getGridX]
    } else {
        set coords [$track_grid getGridY]
    }
    set positions {}
    set last -1e9
    foreach coord [lsort -integer $coords] {
        set value [um $coord]
        if {$value < $lower || $value > $upper} {
            continue
        }
        if {$value - $last >= $step - 1e-6} {
            lappend positions $value
            set last $value
        }
    }
    return $positions
}

proc merged_slots {axis lower upper layers} {
    set slots {}
    foreach {layer step} $layers {
        foreach position [track_positions $layer $axis $lower $upper $step] {
            lappend slots [list $position $layer]
        }
    }
    return [lsort -real -index 0 $slots]
}

set spine_slots [merged_slots x \
    [expr {$spine_x + $pin_margin}] [expr {$east_x - $pin_margin}] \
    [list M5 $pin_pitch_m5 M7 $pin_pitch_m7]]
if {[llength $spine_slots] < $slot_count} {
    error "floorplan: [llength $spine_slots] pin slots in the spine, $slot_count needed"
}

set channel_slots [merged_slots y \
    [expr {$tile_south_y + $tile_height + $tile_halo_y}] [expr {$tile_north_y - $tile_halo_y}] \
    [list M4 $pin_pitch_m4 M6 $pin_pitch_m6]]
if {[llength $channel_slots] < [llength $west_ports]} {
    error "floorplan: [llength $channel_slots] pin slots on the west channel, [llength $west_ports] needed"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc layer_width {layer_name} {
    return [um [[$::tech findLayer $layer_name] getWidth]]
}

proc place_edge_pin {name edge slot} {
    lassign $slot position layer
    set width [layer_width $layer]
    set depth $::pin_depth
    switch $edge {
        north { set location [list $position [expr {$::die_height - $depth / 2}]]; set size [list $width $depth] }
        south { set location [list $position [expr {$depth / 2}]];                 set size [list $width $depth] }
        west  { set location [list [expr {$depth / 2}] $position];                 set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Cascade bits, west part of the spine, same slot on both edges
set slot_index 0
foreach suffix $cascade_bits {
    set slot [lindex $spine_slots $slot_index]
    place_edge_pin casc_in_$suffix  north $slot
    place_edge_pin casc_out_$suffix south $slot
    incr slot_index
}

# Operand, clock and reset, north edge only
foreach name $north_ports {
    place_edge_pin $name north [lindex $spine_slots $slot_index]
    incr slot_index
}

# Result, register port and test, south edge only
foreach name $south_ports {
    place_edge_pin $name south [lindex $spine_slots $slot_index]
    incr slot_index
}

# Weight load, west edge in front of the west channel
set slot_index 0
set first_west [expr {([llength $channel_slots] - [llength $west_ports]) / 2}]
foreach name $west_ports {
    place_edge_pin $name west [lindex $channel_slots [expr {$first_west + $slot_index}]]
    incr slot_index
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: pin [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "floorplan: $unplaced pins left unplaced"
}

# ---------------------------------------------------------------------------
# Report and checkpoint
# ---------------------------------------------------------------------------
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-22s %10.3f um" "outline width"  $die_width]
puts $report [format "%-22s %10.3f um" "outline height" $die_height]
puts $report [format "%-22s %10.3f um" "spine width"    $spine_width]
puts $report [format "%-22s %10.3f um" "spine for pins"  $spine_pins]
puts $report [format "%-22s %10.3f um" "spine for cells" $spine_cells]
puts $report [format "%-22s %10.3f um" "channel west"   $channel]
puts $report [format "%-22s %10.3f um" "channel east"   $channel]
puts $report [format "%-22s %10.0f um2" "netlist cell area" $cell_area]
puts $report [format "%-22s %10d" "pins north" [expr {[llength $cascade_bits] + [llength $north_ports]}]]
puts $report [format "%-22s %10d" "pins south" [expr {[llength $cascade_bits] + [llength $south_ports]}]]
puts $report [format "%-22s %10d" "pins west"  [llength $west_ports]]
puts $report [format "%-22s %10d" "pins east"  0]
close $report

write_stage
