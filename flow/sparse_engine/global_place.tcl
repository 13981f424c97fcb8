# ---------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the spine
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-M7

# ---------------------------------------------------------------------------
# Spine station beside the u_tile_se pin column
# ---------------------------------------------------------------------------
# The station's registers drive u_tile_se's casc_in pins, whose share is the
# tightest of the tile, while their inputs from u_tile_ne's casc_out pins have
# most of the period to spare. Placed freely, the station gathered at the
# north end of the column, and the bus to the lowest pins took 280 ps of
# repeaters. Each register is therefore fixed in the channel beside the pin
# it drives, one per row, and the long wire moves to the input side.
set station_pattern {^u_spine_station\.south_(data\\?\[([0-9]+)\\?\]|slot|valid)\$}
set receiver [$block findInst u_tile_se]
if {$receiver eq "NULL"} {
    error "global_place: u_tile_se is missing"
}
set receiver_x [[$receiver getBBox] xMin]

set rows [$block getRows]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_origins {}
set row_orients {}
foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    dict set row_origins $row_y $row_x
    dict set row_orients $row_y [$row getOrient]
}

# Space taken in each row by what is placed already: taps and earlier picks.
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc free_x {taken y right width origin step} {
    set x [expr {$right - $width}]
    set x [expr {$origin + (($x - $origin) / $step) * $step}]
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
    }
    while {1} {
        set clash 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$low - $width}]
                set x [expr {$origin + (($x - $origin) / $step) * $step}]
                set clash 1
            }
        }
        if {!$clash} {
            return $x
        }
    }
}

set halo_x [expr {round(1.08 * $dbu)}]
set gap    [expr {round(0.54 * $dbu)}]
set right  [expr {$receiver_x - $halo_x - $gap}]
set stations {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $station_pattern $name -> field bit]} continue
    if {$field eq "slot" || $field eq "valid"} {
        set pin_name casc_in_$field
    } else {
        set pin_name "casc_in_data\[$bit\]"
    }
    set pin [$receiver findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "global_place: u_tile_se has no pin $pin_name for $name"
    }
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set row_y ""
    set best ""
    dict for {origin_y origin_x} $row_origins {
        set distance [expr {abs($origin_y + $row_height / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set row_y $origin_y
        }
    }
    set width [[$inst getMaster] getWidth]
    set origin_x [dict get $row_origins $row_y]
    set x [free_x $taken $row_y $right $width $origin_x $site_width]
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    lappend stations [list $inst $x $row_y]
}
if {[llength $stations] < 3} {
    error "global_place: found [llength $stations] spine station registers"
}
puts "spine station: [llength $stations] registers beside u_tile_se"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement \
    -timing_driven \
    -routability_driven \
    -density   $::env(PLACE_DENSITY) \
    -pad_left  1 \
    -pad_right 1

# The station may move again in legalization and repair.
set moved 0
foreach station $stations {
    lassign $station inst x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        incr moved
    }
    $inst setPlacementStatus PLACED
}
if {$moved} {
    error "global_place: global placement moved $moved locked station registers"
}

write_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
