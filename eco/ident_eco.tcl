# ---------------------------------------------------------------------------
# ident_eco.tcl   IDENT register added to the routed engine
# ---------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/load_corners.tcl
source $::env(ENGINE_FLOW)/routing_layers.tcl
source $::env(IDENT_CONES)

set db [ord::get_db]

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# Every cell of the start keeps its place. Fillers are taken out for the new
# cells and put back at the end.
remove_fillers

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_places]

global_route -start_incremental

# ---------------------------------------------------------------------------
# Register block
# ---------------------------------------------------------------------------
set sum_x 0
set sum_y 0
set members 0
foreach inst [$block getInsts] {
    if {![string match u_registers.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr members
}
if {!$members} {
    error "ident_eco: no cell of u_registers in the start"
}
set block_x [expr {$sum_x / $members}]
set block_y [expr {$sum_y / $members}]

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------
set added       {}
set touched     {}
set chain_links {}
set leaf_places {}

proc moved_cells {} {
    set moved {}
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name (removed)"
        } elseif {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

proc add_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ident_eco: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "ident_eco: $name is in the start already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $name
    return $inst
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# An input port's net, or the port buffer's output where the port has one.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ident_eco: no port $name"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Where the signal on a net comes from, for placing what it feeds.
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "ident_eco: net [$net getName] has no driver"
}

proc touch {net} {
    if {[lsearch -exact $::touched [$net getName]] < 0} {
        lappend ::touched [$net getName]
    }
}

# New registers, each as the scan twin of its flop.
set register_nets {}
set scan_registers {}
foreach entry $ident_registers {
    lassign $entry name master_name
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "ident_eco: $name is a $master_name, which has no scan twin here"
    }
    set inst [add_cell $name SDFHx${drive}_ASAP7_75t_$vt]
    set output [net_named "eco_ident_q_[dict size $register_nets]"]
    dict set register_nets $name $output
    [$inst findITerm QN] connect $output
    lappend scan_registers $inst
}

# Their input cones. The address arrives late against the register port's
# early clock leaf, so each cone cell takes the LVT cell of its kind.
foreach entry $ident_cells {
    lassign $entry name master_name
    regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster
    if {[$db findMaster $faster] ne "NULL"} {
        set master_name $faster
    }
    add_cell $name $master_name
}
foreach entry $ident_connections {
    lassign $entry name pin kind where where_pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ident_eco: $name has no pin $pin"
    }
    switch $kind {
        net {
            set net [net_named $where]
        }
        port {
            set net [port_net $where]
            touch $net
            lappend leaf_places [driver_place $net]
        }
        register {
            set leaf [$block findInst $where]
            if {$leaf eq "NULL"} {
                error "ident_eco: register $where is not in the start"
            }
            if {[dict exists $register_nets $where]} {
                if {$where_pin ne "QN"} {
                    error "ident_eco: the cone reads $where/$where_pin"
                }
                set net [dict get $register_nets $where]
            } else {
                set net [[$leaf findITerm $where_pin] getNet]
                if {$net eq "NULL"} {
                    error "ident_eco: $where/$where_pin has no net"
                }
                touch $net
                lappend leaf_places [$leaf getLocation]
            }
        }
        default {
            error "ident_eco: unknown source $kind"
        }
    }
    $iterm connect $net
}

# The registers and their cones start where the cones' inputs come from,
# the address port buffers, which leaves the address its time. They take
# the clock leaf of the nearest register of their own module, whose clock
# no gate stands in front of.
set sum_x 0
set sum_y 0
foreach place $leaf_places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
}
set cone_x [expr {$sum_x / [llength $leaf_places]}]
set cone_y [expr {$sum_y / [llength $leaf_places]}]
set module [lindex [split [lindex $ident_registers 0 0] .] 0]
set nearest ""
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    if {![string match $module.* [$inst getName]]} continue
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cone_x) + abs($y - $cone_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "ident_eco: no register of $module in the start"
}
set clock_net [[$nearest findITerm CLK] getNet]
foreach inst $scan_registers {
    [$inst findITerm CLK] connect $clock_net
}
touch $clock_net
puts [format "ident_eco: register block at (%.2f, %.2f) um, new register at (%.2f, %.2f) um on %s" \
    [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}] \
    [expr {double($cone_x) / $dbu}] [expr {double($cone_y) / $dbu}] [$clock_net getName]]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each new register joins the top's own chain at the stitched scan flop
# nearest the register block, just ahead of it, and shares its scan enable.
foreach inst $scan_registers {
    set best ""
    set best_distance 0
    foreach candidate [$block getInsts] {
        if {![string match SDFHx* [[$candidate getMaster] getName]]} continue
        if {[string match scan_*_stage* [$candidate getName]]} continue
        if {[lsearch -exact $scan_registers $candidate] >= 0} continue
        set scan_in [[$candidate findITerm SI] getNet]
        if {$scan_in eq "NULL" || $scan_in eq [[$candidate findITerm D] getNet]} continue
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $cone_x) + abs($y - $cone_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ident_eco: no stitched scan flop in the start"
    }
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    set scan_in [[$best findITerm SI] getNet]
    touch $scan_in
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend chain_links [list [$inst getName] [$best getName]]
}

# ---------------------------------------------------------------------------
# Release number at the read data ports
# ---------------------------------------------------------------------------
# reg_rdata[i] becomes its old value OR (ident_select AND bit i of the
# release number). Each bit comes from its own tie cell, with a tie cell of
# the other value placed beside it, so that a metal-only change can set any
# release number. The gate and the two ties of a bit start on the port's
# buffer, since the read data have no time for a trip to the register block
# and back.
set ident_select [lsearch -inline -all -glob [lmap entry $ident_registers {lindex $entry 0}] *ident_select*]
if {[llength $ident_select] != 1} {
    error "ident_eco: [llength $ident_select] registers match *ident_select*, one was expected"
}
set ident_select [lindex $ident_select 0]
set inverter [add_cell eco_ident_select_inverter INVx3_ASAP7_75t_R]
[$inverter findITerm A] connect [dict get $register_nets $ident_select]
set read_net [net_named eco_ident_select]
[$inverter findITerm Y] connect $read_net

set release [expr {$::env(IDENT_RELEASE)}]
set tie_pairs {}
set start_at  {}
for {set bit 0} {$bit < 16} {incr bit} {
    set port [$block findBTerm "reg_rdata\[$bit\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "ident_eco: reg_rdata\[$bit\] has no port buffer"
    }

    # The gate goes in front of the port buffer, which keeps the port.
    set buffer_input [$driver findITerm A]
    set old_value [$buffer_input getNet]
    touch $old_value
    set new_value [net_named "eco_ident_rdata_$bit"]
    $buffer_input disconnect
    $buffer_input connect $new_value

    set gate [add_cell "eco_ident_or_$bit" AO21x2_ASAP7_75t_R]
    [$gate findITerm A1] connect $read_net
    [$gate findITerm B] connect $old_value
    [$gate findITerm Y] connect $new_value

    if {($release >> $bit) & 1} {
        set used  [add_cell "eco_ident_tie_$bit" TIEHIx1_ASAP7_75t_R]
        set spare [add_cell "eco_ident_spare_$bit" TIELOx1_ASAP7_75t_R]
        set output H
    } else {
        set used  [add_cell "eco_ident_tie_$bit" TIELOx1_ASAP7_75t_R]
        set spare [add_cell "eco_ident_spare_$bit" TIEHIx1_ASAP7_75t_R]
        set output L
    }
    set tie_net [net_named "eco_ident_bit_$bit"]
    [$used findITerm $output] connect $tie_net
    [$gate findITerm A2] connect $tie_net
    lappend tie_pairs [list $used $spare]
    foreach inst [list $gate $used $spare] {
        dict set start_at [$inst getName] [$driver getLocation]
    }
}
global_connect

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# New cells start where given above and take the nearest free sites while
# every cell of the start is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $added $name] >= 0} {
        if {[dict exists $start_at $name]} {
            $inst setLocation {*}[dict get $start_at $name]
        } else {
            $inst setLocation $cone_x $cone_y
        }
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins moved or changed lose their wires
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $reports_dir/congestion_ident.rpt
detailed_route \
    -output_drc               $reports_dir/ident_drc.rpt \
    -bottom_routing_layer     M2 \
    -top_routing_layer        M7 \
    -via_in_pin_bottom_layer  M1 \
    -via_in_pin_top_layer     M1 \
    -verbose                  1

# ---------------------------------------------------------------------------
# Hold on the new paths
# ---------------------------------------------------------------------------
# The new register shifts into a neighbouring scan flop and takes its
# address straight from the port buffers, so its paths are short. Each such
# register input under hold_target at either corner gets a buffer in front
# of it, placed beside it, and its nets are routed again.
set hold_target 8
set hold_buffer BUFx2_ASAP7_75t_R
set spef        $::env(RESULTS_DIR)/ident_eco.spef

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc short_pins {names target} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin is_clock]} continue
            lappend pins $pin
        }
    }
    set short {}
    foreach end [find_timing_paths -to $pins -path_delay min -group_path_count 100 \
                     -endpoint_path_count 1 -slack_max $target] {
        lappend short [get_full_name [get_property $end endpoint]]
    }
    return [lsort -unique $short]
}

set registers [lmap entry $ident_registers {lindex $entry 0}]
set checked   [concat $registers [lmap link $chain_links {lindex $link 1}]]
extract_corners $spef
set mended [short_pins $checked $hold_target]
if {[llength $mended]} {
    global_route -start_incremental
    set hold_nets {}
    set buffers {}
    foreach name $mended {
        set pin [get_pins $name]
        set net [get_full_name [get_nets -of_objects $pin]]
        lappend hold_nets $net
        if {[lsearch -exact $touched $net] < 0 && ![string match eco_ident_* $net]} {
            lappend touched $net
        }
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_ident_hold -net_name eco_ident_hold_net]
        lappend buffers [get_full_name $buffer]
        lappend added [get_full_name $buffer]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $hold_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/congestion_ident_hold.rpt
    detailed_route \
        -output_drc               $reports_dir/ident_hold_drc.rpt \
        -bottom_routing_layer     M2 \
        -top_routing_layer        M7 \
        -via_in_pin_bottom_layer  M1 \
        -via_in_pin_top_layer     M1 \
        -verbose                  1
    extract_corners $spef
}
set still_short [short_pins $checked 0]
file delete $spef

set moved [moved_cells]
if {[llength $moved]} {
    error "ident_eco: [llength $moved] cells of the start moved: [lrange $moved 0 9]"
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
set new_nets 0
foreach net [$block getNets] {
    if {[string match eco_ident_* [$net getName]]} {
        incr new_nets
    }
}
set record [open $reports_dir/ident_eco.rpt w]
puts $record [format "%-36s %8d" "cells of the start" $start_count]
puts $record [format "%-36s %8d" "cells added" [llength $added]]
puts $record [format "%-36s %8d" "  registers" [llength $ident_registers]]
puts $record [format "%-36s %8d" "  input cone cells" [llength $ident_cells]]
puts $record [format "%-36s %8d" "  port gates, inverter, ties" [expr {[llength $added] - [llength $ident_registers] - [llength $ident_cells]}]]
puts $record [format "%-36s %8d" "cells of the start moved" [llength $moved]]
puts $record [format "%-36s %8d" "nets of the start rerouted" [llength $touched]]
puts $record [format "%-36s %8d" "nets added" $new_nets]
puts $record [format "%-36s %8s" "release number" [format 0x%04X $release]]
foreach link $chain_links {
    puts $record "scan: [lindex $link 0] shifts into [lindex $link 1]"
}
puts $record [format "%-36s %8d" "hold buffers added" [llength $mended]]
foreach name $mended {
    puts $record "  in front of $name"
}
puts $record ""
puts $record "Tie and spare of each bit, and their distance in um:"
set bit 0
foreach pair $tie_pairs {
    lassign $pair used spare
    lassign [$used getLocation] used_x used_y
    lassign [$spare getLocation] spare_x spare_y
    puts $record [format "  %2d  %-22s %-22s (%.3f, %.3f) %6.3f" $bit \
        [[$used getMaster] getName] [[$spare getMaster] getName] \
        [expr {double($used_x) / $dbu}] [expr {double($used_y) / $dbu}] \
        [expr {hypot($used_x - $spare_x, $used_y - $spare_y) / $dbu}]]
    incr bit
}
puts $record ""
puts $record "Nets of the start rerouted:"
foreach name $touched {
    puts $record "  $name"
}
close $record

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
if {[llength $still_short]} {
    error "ident_eco: hold still missed at [join $still_short {, }]"
}
set antennas [check_antennas -report_file $reports_dir/antenna_ident.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left after the ECO route"
}
check_placement -verbose -report_file_name $reports_dir/ident_placement.rpt
check_supplies $reports_dir/ident_supplies

write_db $::env(STAGE_OUT)
