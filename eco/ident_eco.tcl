# ---------------------------------------------------------------------------
# ident_eco.tcl   IDENT register added to the routed engine
# ---------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/load_corners.tcl
source $::env(ENGINE_FLOW)/routing_layers.tcl
source $::env(IDENT_CONES)
# The layout tool's own routing options for the ECO, where it has them.
if {[info exists ::env(ECO_ROUTE_SETTINGS)] && $::env(ECO_ROUTE_SETTINGS) ne ""} {
    source $::env(ECO_ROUTE_SETTINGS)
}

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
set cone_reads  {}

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

# Input and output pin of a buffer or delay cell, whose one output follows
# its one input by its Liberty function. Any other cell gives an empty list.
proc follower_pins {inst} {
    set inputs  {}
    set outputs {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT   { lappend inputs [$mterm getName] }
            OUTPUT  { lappend outputs [$mterm getName] }
            default { return {} }
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return {}
    }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return {}
    }
    set output [lindex [get_lib_pins -quiet [get_full_name $cell]/[lindex $outputs 0]] 0]
    if {$output eq ""} {
        return {}
    }
    if {[string map {( "" ) "" " " ""} [get_property $output function]] ne [lindex $inputs 0]} {
        return {}
    }
    return [concat $inputs $outputs]
}

proc cell_label {inst} {
    return "[$inst getName] ([[$inst getMaster] getName])"
}

# An input port's net is taken behind its port buffer, the one cell that the
# port feeds. A cone on the bare port misses hold.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ident_eco: no port $name"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $loads [$iterm getInst]] < 0} {
            lappend loads [$iterm getInst]
        }
    }
    set found [join [lmap inst $loads {cell_label $inst}] ", "]
    if {[llength $loads] != 1} {
        error "ident_eco: port $name feeds [llength $loads] cells ($found) where one buffer or delay cell was expected"
    }
    set inst [lindex $loads 0]
    set pins [follower_pins $inst]
    if {![llength $pins]} {
        error "ident_eco: port $name feeds $found, which is not a buffer or delay cell"
    }
    return [[$inst findITerm [lindex $pins 1]] getNet]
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

# The router times its nets under the crosstalk terms, and then also moves
# wires of the start away from the new ones. The ECO routes without them,
# so that it reroutes only what it touched, and times with them again.
proc eco_route_quiet {state} {
    if {![llength [info commands crosstalk_terms]]} return
    crosstalk_terms [expr {$state eq "on" ? "off" : "on"}]
}

# The ECO's nets are routed first and without timing, so that the router
# makes way for them but gives them no layers or spacing by slack, which
# moved 24 wires of the start beside the ECO's cells on run S21's engine
# (tools/eco_route.tcl). ECO nets are the new nets and the nets of the
# start that the ECO touched.
proc eco_route {drc_report} {
    set options {}
    if {[llength [info commands eco_route_options]]} {
        set nets {}
        foreach net [$::block getNets] {
            set name [$net getName]
            if {[string match eco_ident_* $name] || [lsearch -exact $::touched $name] >= 0} {
                lappend nets $name
            }
        }
        set options [eco_route_options $nets]
    }
    eco_route_quiet on
    detailed_route \
        -output_drc               $drc_report \
        -bottom_routing_layer     M2 \
        -top_routing_layer        M7 \
        -via_in_pin_bottom_layer  M1 \
        -via_in_pin_top_layer     M1 \
        -verbose                  1 \
        {*}$options
    eco_route_quiet off
}

# New cells take the nearest free sites, two sites clear of any other cell
# on each side, while every other cell is locked. Packed against the cells
# of the start, their pins left the router no way in but through wires of
# the start: on run S21's engine the padding took the wires moved beside
# them from 15 to 9 (with the routing above).
set eco_padding 2
proc place_new_cells {names} {
    set cells [get_cells [lmap name $names {string map {\\ {}} $name}]]
    if {[llength $cells] != [llength $names]} {
        error "ident_eco: [llength $names] new cells to place, [llength $cells] found"
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances $cells -left $::eco_padding -right $::eco_padding
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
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
            lappend cone_reads $iterm $net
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
                lappend cone_reads $iterm $net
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

# A net of the start whose driver stands more than tap_distance from the
# cones is read through a tap placed at that driver, so that the net gains a
# stub and not a branch to the cones: the cone cell itself where it is the
# net's only reader and has no other input (an inverter), else a buffer of
# the net's own. The cones' other cells and the registers stay at the mean
# place. Without taps, the address nets whose port buffers stand 49 to 67 um
# from their ports (hold buffers of the top's repair) each ran a branch of
# some 35 um to the cones, beside the other address bits and in their timing
# window: on run S23's engine the crosstalk reading of the address decode
# behind reg_addr[2] fell from +12.4 ps before the ECO to -0.1 ps after it,
# the net behind that port buffer having grown from a stub to 6.4 fF, 4.1 fF
# of it coupled. With the taps (two inverters of the cones and two buffers)
# the reading on the same engine was +13.0 ps. Trials that placed every
# cone cell at the mean of its inputs stretched the cones' own paths and
# missed setup by 68.7 to 95.8 ps; a buffer on every far net (four) brought
# the rerouted nets to 100, the goal's limit, and at 10 um all 16 address
# nets took one (115). 20 um leaves out the port buffers beside the ports,
# some 13 um from the mean.
set tap_distance [expr {20 * $dbu}]
set tap_master   BUFx2_ASAP7_75t_L
set taps {}
set tap_at {}
proc input_count {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}
set far_reads {}
foreach {iterm net} $cone_reads {
    lassign [driver_place $net] x y
    if {abs($x - $cone_x) + abs($y - $cone_y) <= $tap_distance} continue
    dict lappend far_reads [$net getName] $iterm
}
dict for {name iterms} $far_reads {
    set net [$block findNet $name]
    set place [driver_place $net]
    set reader [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [input_count $reader] == 1} {
        # A cone cell with this one input is itself the tap.
        dict set tap_at [$reader getName] $place
        dict set taps $name [$net getName]
        continue
    }
    set tap [add_cell "eco_ident_tap_[dict size $tap_at]" $tap_master]
    set tap_net [net_named "eco_ident_tap_net_[dict size $tap_at]"]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    dict set taps $name [$tap_net getName]
    dict set tap_at [$tap getName] $place
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
}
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
    if {$driver eq ""} {
        error "ident_eco: port reg_rdata\[$bit\] has no driver"
    }
    set pins [follower_pins $driver]
    if {![llength $pins]} {
        error "ident_eco: port reg_rdata\[$bit\] is driven by [cell_label $driver], which is not a buffer or delay cell"
    }

    # The gate goes in front of the port buffer, which keeps the port.
    set buffer_input [$driver findITerm [lindex $pins 0]]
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
foreach name $added {
    set inst [$block findInst $name]
    if {[dict exists $start_at $name]} {
        $inst setLocation {*}[dict get $start_at $name]
    } elseif {[dict exists $tap_at $name]} {
        $inst setLocation {*}[dict get $tap_at $name]
    } else {
        $inst setLocation $cone_x $cone_y
    }
    $inst setPlacementStatus PLACED
}
place_new_cells $added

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
eco_route $reports_dir/ident_drc.rpt

# ---------------------------------------------------------------------------
# Hold on the new paths
# ---------------------------------------------------------------------------
# The new register shifts into a neighbouring scan flop and takes its
# address straight from the port buffers, so its paths are short. Every
# input of the new register, and the scan input that it now feeds, that is
# under hold_target at either corner gets a chain of delay cells and buffers
# in front of it, as long as its slack needs and its setup slack at SS
# allows. The chains are placed beside their pins and routed, and the loop
# repeats on the extracted layout for at most hold_rounds rounds.
#
# The four delay cells fall under the platform's bar on *xp* cells, which
# cells created in the database do not consult. They serve here as in the
# flow's hold passes, which free them for hold alone.
# The ECO's timing counts crosstalk, so the guard only keeps a little of
# the setup that routing takes from the estimate (up to 8 ps on release
# 1.2's base). On one trial engine the register's D input missed hold by
# 1.9 ps at FF with 9.7 ps of setup, a window that no cell fitted under a
# larger guard; the LVT buffer is the least delay there is.
set hold_target  8
set setup_guard  3
set hold_rounds  3
set chain_limit  6
set hold_cells   {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set spef         $::env(RESULTS_DIR)/ident_eco.spef

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc pin_slack {iterm side corner} {
    set ends [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay $side -scenes $corner \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# Hold at SS and FF and setup at SS, empty where the pin is not timed
proc pin_timing {iterm} {
    return [list [pin_slack $iterm min ss] [pin_slack $iterm min ff] [pin_slack $iterm max ss]]
}

# Worse hold slack of the two corners, less the target
proc hold_margin {timing} {
    set margin ""
    foreach slack [lrange $timing 0 1] {
        if {$slack eq ""} continue
        set short [expr {$slack - $::hold_target}]
        if {$margin eq "" || $short < $margin} {
            set margin $short
        }
    }
    return $margin
}

proc hold_short {timing} {
    set margin [hold_margin $timing]
    return [expr {$margin ne "" && $margin < 0}]
}

proc pin_label {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc timing_text {timing} {
    return [join [lmap slack $timing {expr {$slack eq "" ? "-" : [format %.1f $slack]}}] /]
}

# INST goes between ITERM and its net, at the place of ITERM's cell.
proc put_in_front {iterm inst net_name} {
    lassign [follower_pins $inst] input output
    set net [$iterm getNet]
    set new [odb::dbNet_create $::block $net_name]
    $iterm disconnect
    [$inst findITerm $input] connect $net
    [$inst findITerm $output] connect $new
    $iterm connect $new
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
}

proc take_out {inst} {
    lassign [follower_pins $inst] input output
    set net [[$inst findITerm $input] getNet]
    set new [[$inst findITerm $output] getNet]
    set loads [lsearch -all -inline -not -exact [$new getITerms] [$inst findITerm $output]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new
}

# Chain for one pin, cell by cell. Each of hold_cells is tried in front of the
# pin and timed with the wires of its nets estimated, then taken out. The
# least delay that covers the shortfall is kept, else the most that leaves
# setup_guard, and the next cell is tried in front of those kept. Returns
# the cells' masters, nearest the pin last, and the slacks before and
# estimated after.
proc plan_chain {iterm room} {
    set kept {}
    set timing [pin_timing $iterm]
    set start $timing
    while {[hold_short $timing] && [llength $kept] < $room} {
        set choice ""
        foreach master $::hold_cells {
            set trial [odb::dbInst_create $::block [$::db findMaster $master] eco_ident_trial]
            put_in_front $iterm $trial eco_ident_trial_net
            set result [pin_timing $iterm]
            take_out $trial
            set setup [lindex $result 2]
            if {$setup ne "" && $setup < $::setup_guard} continue
            set margin [hold_margin $result]
            if {$margin eq ""} continue
            if {$choice eq ""} {
                set better 1
            } elseif {$margin >= 0} {
                set better [expr {$best_margin < 0 || $margin < $best_margin}]
            } else {
                set better [expr {$best_margin < 0 && $margin > $best_margin}]
            }
            if {$better} {
                set choice $master
                set best_margin $margin
            }
        }
        if {$choice eq ""} break
        set cell [odb::dbInst_create $::block [$::db findMaster $choice] eco_ident_trial_[llength $kept]]
        put_in_front $iterm $cell eco_ident_trial_net_[llength $kept]
        lappend kept $cell
        set timing [pin_timing $iterm]
    }
    set chain [lmap cell $kept {[$cell getMaster] getName}]
    foreach cell [lreverse $kept] {
        take_out $cell
    }
    return [list $chain $start $timing]
}

# Inputs of the new paths
set hold_pins {}
foreach entry $ident_registers {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
        if {[$iterm isInputSignal] && ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            lappend hold_pins $iterm
        }
    }
}
foreach link $chain_links {
    lappend hold_pins [[$block findInst [lindex $link 1]] findITerm SI]
}

extract_corners $spef
set hold_before {}
set hold_chains {}
foreach iterm $hold_pins {
    dict set hold_before $iterm [pin_timing $iterm]
    dict set hold_chains $iterm {}
}

set hold_count 0
set round 0
while {$round < $hold_rounds} {
    set plans {}
    foreach iterm $hold_pins {
        set room [expr {$chain_limit - [llength [dict get $hold_chains $iterm]]}]
        lassign [plan_chain $iterm $room] chain start estimate
        if {[llength $chain]} {
            lappend plans $iterm $chain [list $start $estimate]
        }
    }
    if {![llength $plans]} break
    incr round

    # Chains in, each new cell nearest its pin
    global_route -start_incremental
    set round_cells {}
    set hold_nets {}
    foreach {iterm chain slacks} $plans {
        foreach master $chain {
            set net [$iterm getNet]
            if {[lsearch -exact $hold_nets [$net getName]] < 0} {
                lappend hold_nets [$net getName]
            }
            if {![string match eco_ident_* [$net getName]]} {
                touch $net
            }
            set cell [add_cell eco_ident_hold_$hold_count $master]
            put_in_front $iterm $cell eco_ident_hold_net_$hold_count
            lappend round_cells [$cell getName]
            dict lappend hold_chains $iterm $master
            incr hold_count
        }
        lassign $slacks start estimate
        puts "ident_eco: hold round $round, [join $chain { }] in front of [pin_label $iterm],\
              [timing_text $start] ps, estimated [timing_text $estimate] ps"
    }

    place_new_cells $round_cells
    foreach name $hold_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/congestion_ident_hold.rpt
    eco_route $reports_dir/ident_hold_drc.rpt
    extract_corners $spef
}

set hold_after {}
set still_short {}
foreach iterm $hold_pins {
    set timing [pin_timing $iterm]
    dict set hold_after $iterm $timing
    lassign $timing hold_ss hold_ff
    if {($hold_ss ne "" && $hold_ss < 0) || ($hold_ff ne "" && $hold_ff < 0)} {
        lappend still_short [format "%s (SS %s ps, FF %s ps)" [pin_label $iterm] \
            [timing_text [list $hold_ss]] [timing_text [list $hold_ff]]]
    } elseif {[hold_short $timing]} {
        puts "ident_eco: [pin_label $iterm] stays under the hold target at [timing_text $timing] ps"
    }
}
file delete $spef

# ---------------------------------------------------------------------------
# Setup of the paths that the ECO slowed
# ---------------------------------------------------------------------------
# The cones and the new loads sit on the register port's nets, which the
# ECO routes again. Read with the crosstalk terms of the layout settings,
# that took up to 45 ps from address paths into the register block. On the
# worst path under zero that runs through a rerouted or new net, the slowest
# RVT stage takes the LVT cell of the same size and footprint, which leaves
# places and wires as they are, and so on until no such path is left or
# swap_limit cells have changed. Sign-off counts each net of a changed cell
# as rerouted (eight swaps took the ECO from 80 to 101 nets, against a goal
# of 100), so the swaps are few. They are undone if hold anywhere then reads
# worse.
set swap_limit 5
set hold_floor [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
set setup_swaps {}
while {[dict size $setup_swaps] < $swap_limit} {
    # Worst path under zero through a rerouted or new net, and its slowest
    # RVT stage not yet swapped.
    set choice ""
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0] {
        set through 0
        set best_delay 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![get_property $pin is_port]} {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    set net_name [get_full_name $net]
                    if {[lsearch -exact $touched $net_name] >= 0 || [string match eco_ident_* $net_name]} {
                        set through 1
                    }
                }
                if {[get_property $pin direction] eq "output" && $previous ne ""} {
                    set cell [get_cells -of_objects $pin]
                    set name [get_full_name $cell]
                    if {![get_property $cell is_hierarchical] && ![get_property $cell is_macro]
                        && ![dict exists $setup_swaps $name]
                        && [regsub {_ASAP7_75t_R$} [get_property $cell ref_name] {_ASAP7_75t_L} faster]
                        && [llength [get_lib_cells -quiet */$faster]]
                        && $arrival - $previous > $best_delay} {
                        set best_delay [expr {$arrival - $previous}]
                        set best [list $name [get_property $cell ref_name] $faster]
                    }
                }
            }
            set previous $arrival
        }
        if {$through && $best_delay > 0} {
            set choice $best
            break
        }
    }
    if {$choice eq ""} break
    lassign $choice name slower faster
    replace_cell [get_cells $name] $faster
    dict set setup_swaps $name [list $slower $faster]
}
set hold_now [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
if {[dict size $setup_swaps] && $hold_now < min(0.0, $hold_floor)} {
    puts "ident_eco: LVT swaps undone, hold would fall from $hold_floor to $hold_now ps"
    dict for {name masters} $setup_swaps {
        replace_cell [get_cells $name] [lindex $masters 0]
    }
    set setup_swaps {}
}
set setup_after [get_property [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1] 0] slack]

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
set new_taps [llength [lsearch -all -glob $added eco_ident_tap_*]]
puts $record [format "%-36s %8d" "  taps on nets of the start" $new_taps]
puts $record [format "%-36s %8d" "  port gates, inverter, ties" [expr {[llength $added] - [llength $ident_registers] - [llength $ident_cells] - $new_taps - $hold_count}]]
puts $record [format "%-36s %8d" "  hold cells" $hold_count]
puts $record [format "%-36s %8d" "cells of the start moved" [llength $moved]]
puts $record [format "%-36s %8d" "cells taken to LVT for setup" [dict size $setup_swaps]]
puts $record [format "%-36s %8.1f" "setup slack at SS after, ps" $setup_after]
puts $record [format "%-36s %8d" "nets of the start rerouted" [llength $touched]]
puts $record [format "%-36s %8d" "nets added" $new_nets]
puts $record [format "%-36s %8s" "release number" [format 0x%04X $release]]
foreach link $chain_links {
    puts $record "scan: [lindex $link 0] shifts into [lindex $link 1]"
}
dict for {name tap} $tap_at {
    lassign $tap x y
    puts $record [format "tap: %s at (%.2f, %.2f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $record [format "%-36s %8d" "hold rounds" $round]
puts $record ""
puts $record "Hold at the new inputs, slack in ps as hold SS/hold FF/setup SS, target $hold_target ps:"
puts $record [format "  %-60s %5s  %-20s %-20s %s" pin cells before after chain]
foreach iterm $hold_pins {
    set chain [dict get $hold_chains $iterm]
    puts $record [format "  %-60s %5d  %-20s %-20s %s" \
        [pin_label $iterm] [llength $chain] \
        [timing_text [dict get $hold_before $iterm]] [timing_text [dict get $hold_after $iterm]] \
        [expr {[llength $chain] ? [join $chain { }] : "-"}]]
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
    error "ident_eco: hold still missed after $round of at most $hold_rounds rounds at [join $still_short {, }]"
}
set antennas [check_antennas -report_file $reports_dir/antenna_ident.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations left after the ECO route"
}
check_placement -verbose -report_file_name $reports_dir/ident_placement.rpt
check_supplies $reports_dir/ident_supplies

# The layout settings keep the crosstalk terms in the database. The final
# database is kept with plain timing, from which the views, the hand-off and
# every later report read as sign-off does.
if {[llength [info commands crosstalk_terms]]} {
    crosstalk_terms off
}
write_db $::env(STAGE_OUT)
