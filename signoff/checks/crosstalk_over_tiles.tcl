# ---------------------------------------------------------------------------
# crosstalk_over_tiles.tcl   Top nets routed over the tiles
# ---------------------------------------------------------------------------
set database $::env(TOP_DB)
if {![file isfile $database] || [file size $database] == 0} {
    error "TOP_DB: $database is missing or empty"
}
read_db $database

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Tile outlines, shrunk by a margin so that wires that only end at a tile's
# pins on its edge are not counted as crossing it.
set margin [expr {round(1.0 * $micron)}]
set outlines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match u_tile_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
if {[llength $outlines] != 4} {
    error "expected four tile instances, found [llength $outlines]"
}

# ---------------------------------------------------------------------------
# Routed length of every signal net inside the outlines
# ---------------------------------------------------------------------------
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set routed 0
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed
    set length 0.0
    set tiles {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach outline $outlines {
            lassign $outline tile left bottom right top
            set width  [expr {min($x1, $right) - max($x0, $left)}]
            set height [expr {min($y1, $top) - max($y0, $bottom)}]
            if {$width <= 0 || $height <= 0} continue
            set length [expr {$length + max($width, $height) / double($micron)}]
            dict set tiles $tile 1
        }
    }
    if {$length > 0} {
        dict set over [$net getName] [list $length [dict keys $tiles]]
    }
}
if {!$routed} {
    error "$database has no routed signal net"
}

set channel [open $::env(OVER_TILE_NETS) w]
puts $channel "# [dict size $over] of $routed routed nets cross a tile, from $database"
dict for {name entry} $over {
    lassign $entry length tiles
    puts $channel [format "%s\t%.1f\t%s" $name $length [join $tiles ,]]
}
close $channel
puts "nets over the tiles: [dict size $over] of $routed routed nets"
