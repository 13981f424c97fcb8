# ---------------------------------------------------------------------------
# crosstalk.tcl   Crosstalk reading of one level, mode and corner
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

set tiles  {u_tile_nw u_tile_ne u_tile_se u_tile_sw}
set level  $::env(CROSSTALK_LEVEL)
set mode   $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)

# SS carries setup and FF carries hold, as in sign-off.
switch -- $corner {
    SS      { set side max }
    FF      { set side min }
    default { error "CROSSTALK_CORNER must be SS or FF, not $corner" }
}
switch -- $level {
    tile    { set input_names {DB_FILE SPEF_FILE SDC_FILE CROSSTALK_TERMS} }
    engine  { set input_names {DB_FILE SPEF_FILE SDC_FILE CROSSTALK_TERMS OVER_TILE_NETS} }
    flat    { set input_names {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF SDC_FILE CROSSTALK_TERMS OVER_TILE_NETS} }
    default { error "CROSSTALK_LEVEL must be tile, engine or flat, not $level" }
}
foreach name $input_names {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    set file $::env($name)
    if {![file isfile $file] || [file size $file] == 0} {
        error "$name: $file is missing or empty"
    }
}
foreach lib $::env(LIB_FILES) {
    if {![file isfile $lib]} {
        error "library $lib is missing"
    }
}

# An extraction older than its layout belongs to an earlier layout.
set extraction [expr {$level eq "flat" ? {TILE_SPEF TILE_NETLIST} : {SPEF_FILE DB_FILE}}]
lassign $extraction spef_name layout_name
if {[file mtime $::env($spef_name)] < [file mtime $::env($layout_name)]} {
    error "$spef_name $::env($spef_name) is older than $layout_name $::env($layout_name)"
}

set row_limit     $::env(CROSSTALK_ROW_LIMIT)
set path_count    $::env(CROSSTALK_PATH_COUNT)
set quiet_limit   $::env(CROSSTALK_QUIET_TOLERANCE)
set listed_slack  5.0
set listed_loss   5.0

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {$level eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    if {![link_design -hier sparse_engine]} {
        error "sparse_engine does not link"
    }
    foreach tile $tiles {
        set cell [get_cells -quiet $tile]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            error "$tile is missing or is not linked to the tile netlist"
        }
    }
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
    read_spef $::env(TOP_SPEF)
    set spef_files [list $::env(TILE_SPEF) $::env(TOP_SPEF)]

    # As in the flat timing, the constraints follow the parasitics.
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    # The parasitics go before the constraints. The port delays refer to the
    # register nearest the mean clock arrival, which is chosen while the SDC
    # is read, and only the extracted wires give the routed arrivals. Read
    # the other way round, the choice rests on estimates: on a tile with the
    # clock rules it fell on a register 30 ps before the routed mean, which
    # charged every output port with that skew.
    read_db $::env(DB_FILE)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set spef_files [list $::env(SPEF_FILE)]
}

# Drivers without parasitics are counted only where their net has a load.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
set unannotated_limit $::env(CROSSTALK_UNANNOTATED_LIMIT)
puts "unannotated drivers with loads: [llength $unannotated] (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
    error "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 9]"
}

# Coupled capacitance must be in the parasitics, or the reading is plain
# timing under another name.
set coupled 0
foreach file $spef_files {
    set channel [open $file r]
    set in_caps 0
    while {[gets $channel line] >= 0} {
        if {[string match "\*CAP*" $line]} {
            set in_caps 1
        } elseif {[string match "\*RES*" $line] || [string match "\*D_NET*" $line]} {
            set in_caps 0
        } elseif {$in_caps && [llength [regexp -all -inline {\S+} $line]] == 4} {
            incr coupled
            break
        }
    }
    close $channel
    if {!$coupled} {
        error "$file holds no coupling capacitance"
    }
    set coupled 0
}

source $::env(CROSSTALK_TERMS)

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------
# Cell outputs that the timer lists as endpoints, where a loop through an
# adder's carry is broken, carry the slack of the paths through them. Those
# paths end further on and are counted there.
set endpoints {}
foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} continue
    lappend endpoints $pin
}
if {![llength $endpoints]} {
    error "no timing endpoint found"
}

# Slack of every constrained endpoint, and the worst slack of the timer as a
# check that the list covers every endpoint.
proc endpoint_slacks {} {
    set slacks {}
    foreach pin $::endpoints {
        set slack [get_property $pin slack_$::side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        dict set slacks [get_full_name $pin] $slack
    }
    if {![dict size $slacks]} {
        error "no constrained endpoint"
    }
    with_output_to_variable text {
        report_worst_slack -$::side -digits 3
    }
    if {![regexp {worst slack \w+ ([-0-9.eE+]+)} $text -> worst]} {
        error "worst slack not found in: $text"
    }
    set lowest [tcl::mathfunc::min {*}[dict values $slacks]]
    if {abs($lowest - $worst) > 0.01} {
        error "endpoint slacks ($lowest) disagree with the worst slack ($worst)"
    }
    return $slacks
}

proc summary {slacks} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach slack [dict values $slacks] {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# The plain reading is taken with the terms off whatever the database holds,
# since the layout tool keeps such settings in the .odb.
crosstalk_terms off
set plain [endpoint_slacks]
crosstalk_terms quiet
set quiet [endpoint_slacks]
crosstalk_terms on
set crosstalk [endpoint_slacks]

lassign [summary $plain] plain_worst plain_tns plain_failing
lassign [summary $quiet] quiet_worst quiet_tns quiet_failing
lassign [summary $crosstalk] worst tns failing

# Quiet against plain, endpoint by endpoint
set quiet_deviation 0.0
set quiet_endpoint -
if {[dict size $quiet] != [dict size $plain]} {
    error "quiet reading has [dict size $quiet] endpoints, plain [dict size $plain]"
}
dict for {name slack} $plain {
    set deviation [expr {abs([dict get $quiet $name] - $slack)}]
    if {$deviation > $quiet_deviation} {
        set quiet_deviation $deviation
        set quiet_endpoint $name
    }
}
set quiet_equal [expr {$quiet_deviation <= $quiet_limit}]

# Endpoints that fail, nearly fail or lose much
set listed {}
dict for {name slack} $crosstalk {
    if {![dict exists $plain $name]} {
        error "$name has a crosstalk slack but no plain one"
    }
    set loss [expr {[dict get $plain $name] - $slack}]
    if {$slack < $listed_slack || $loss > $listed_loss} {
        lappend listed [list $name [dict get $plain $name] $slack $loss]
    }
}
set listed [lsort -real -index 2 $listed]

# ---------------------------------------------------------------------------
# Paths of the worst endpoints
# ---------------------------------------------------------------------------
# Startpoint, slack and the pins and arrivals of the worst path to a pin.
proc worst_path {arguments} {
    set ends [find_timing_paths -path_delay $::side {*}$arguments -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    set points {}
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_full_name $pin] [get_property $point arrival]]
    }
    list [get_property $worst startpoint] [get_property $worst slack] $points
}


set pin_of {}
foreach pin $endpoints {
    dict set pin_of [get_full_name $pin] $pin
}

set ranked [lsort -real -stride 2 -index 1 $crosstalk]
set traced {}
foreach {name slack} [lrange $ranked 0 [expr {2 * $path_count - 1}]] {
    set path [worst_path [list -to [dict get $pin_of $name]]]
    if {![llength $path]} {
        error "no $side path to $name"
    }
    dict set traced $name $path
}

crosstalk_terms off
set plain_traced {}
dict for {name path} $traced {
    dict set plain_traced $name [worst_path [list -from [lindex $path 0] -to [dict get $pin_of $name]]]
}

# ---------------------------------------------------------------------------
# Net classes
# ---------------------------------------------------------------------------
proc buffer_like {cell} {
    regexp {^(BUF|HB|INV|CKINV|CKBUF)} [get_property $cell ref_name]
}

# Nets reached from a tile pin's net through buffers and inverters, towards
# the drivers (backward) or the loads (forward).
proc trace_nets {net direction depth} {
    set found [list [get_full_name $net]]
    if {$depth == 0} {
        return $found
    }
    set pin_direction [expr {$direction eq "backward" ? "output" : "input"}]
    set next_direction [expr {$direction eq "backward" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $pin_direction"] {
        if {[get_property $pin is_hierarchical]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical] || ![buffer_like $cell]} continue
        foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next_direction"] {
            set other_net [get_nets -quiet -of_objects $other]
            if {[llength $other_net]} {
                lappend found {*}[trace_nets $other_net $direction [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set group_nets {}
set tile_pin_nets {}
set port_nets {}
# A port's net and the buffers behind or ahead of it
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    set direction [expr {[get_property $port direction] eq "output" ? "backward" : "forward"}]
    foreach traced_net [trace_nets $net $direction 30] {
        dict set port_nets $traced_net 1
    }
}

if {$level ne "tile"} {
    set groups {
        wr_data  {wr_data wr_addr wr_valid}
        cascade  {casc_in_data casc_in_slot casc_in_valid casc_out_data casc_out_slot casc_out_valid}
        step     {step_addr step_data step_first step_last step_mode step_valid}
    }
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set pin_name [regsub {\[.*} [get_property $pin name] {}]
            set net_name [get_full_name $net]
            dict set tile_pin_nets $net_name 1
            dict for {group names} $groups {
                if {$pin_name ni $names} continue
                set direction [expr {[get_property $pin direction] eq "output" ? "forward" : "backward"}]
                foreach traced_net [trace_nets $net $direction 30] {
                    if {![dict exists $group_nets $traced_net]} {
                        dict set group_nets $traced_net $group
                    }
                }
            }
        }
    }
}

# Top nets whose routed wires cross a tile, from the geometry of the top.
set over_tiles {}
if {$level ne "tile"} {
    set channel [open $::env(OVER_TILE_NETS) r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line \t] net length crossed
        dict set over_tiles $net $length
    }
    close $channel
}

set classes_of_level [expr {$level eq "tile" ? {clock port other} \
    : {clock wr_data cascade step over_tiles tile_pins engine_ports inside_tiles other}}]

# The pin is the one of the path on the net.
proc net_class {name pin} {
    if {[sta::is_clock $pin]} {
        return clock
    }
    if {$::level eq "tile"} {
        return [expr {[dict exists $::port_nets $name] ? "port" : "other"}]
    }
    if {[regexp {^(u_tile_\w+)/} $name]} {
        if {[dict exists $::tile_pin_nets $name]} {
            return tile_pins
        }
        return inside_tiles
    }
    if {[regexp {wr_(data|addr|valid)} $name]} {
        return wr_data
    }
    if {[regexp {casc_|station} $name]} {
        return cascade
    }
    if {[regexp {step_|steps|base_step|operand_} $name]} {
        return step
    }
    if {[dict exists $::group_nets $name]} {
        return [dict get $::group_nets $name]
    }
    if {[dict exists $::over_tiles $name]} {
        return over_tiles
    }
    if {[dict exists $::tile_pin_nets $name]} {
        return tile_pins
    }
    if {[dict exists $::port_nets $name]} {
        return engine_ports
    }
    return other
}

# ---------------------------------------------------------------------------
# Loss of each stage of the worst paths
# ---------------------------------------------------------------------------
# The change of each stage, from one cell's input pin to the next one's, goes
# to the net between them: the driver's arc is slowed by its coupled load,
# and the wire behind it by its neighbours. Changes of the launch arrival
# and of the required time go to the clock.
set net_loss {}
set net_paths {}
set net_class_of {}
proc add_loss {net class loss} {
    dict incr ::net_paths $net
    if {![dict exists $::net_loss $net]} {
        dict set ::net_loss $net 0.0
        dict set ::net_class_of $net $class
    }
    dict set ::net_loss $net [expr {[dict get $::net_loss $net] + $loss}]
}

set sign [expr {$side eq "max" ? 1 : -1}]
set worst_stages {}
set matched_paths 0
set total_loss 0.0
set total_residue 0.0
dict for {name path} $traced {
    lassign $path start xt_slack xt_points
    set plain_path [dict get $plain_traced $name]
    set loss [expr {[dict get $plain $name] - $xt_slack}]
    set total_loss [expr {$total_loss + $loss}]
    if {![llength $plain_path]} {
        set total_residue [expr {$total_residue + $loss}]
        continue
    }
    lassign $plain_path plain_start plain_slack plain_points
    set index {}
    set position 0
    foreach point $plain_points {
        dict set index [lindex $point 1] $position
        incr position
    }

    set attributed 0.0
    set whole 1
    set first_plain [lindex $plain_points 0]
    set first [lindex $xt_points 0]
    if {[lindex $first 1] eq [lindex $first_plain 1]} {
        set delta [expr {$sign * ([lindex $first 2] - [lindex $first_plain 2])}]
        add_loss "(launch clock)" clock $delta
        set attributed [expr {$attributed + $delta}]
        if {$name eq [lindex $ranked 0]} {
            lappend worst_stages [list [lindex $first 1] "(launch clock)" $delta]
        }
    } else {
        set whole 0
    }
    for {set k 1} {$k < [llength $xt_points]} {incr k} {
        lassign [lindex $xt_points [expr {$k - 1}]] previous_pin previous_name previous_arrival
        lassign [lindex $xt_points $k] pin pin_name arrival
        if {![dict exists $index $previous_name] || ![dict exists $index $pin_name]} {
            set whole 0
            continue
        }
        set j [dict get $index $pin_name]
        if {$j != [dict get $index $previous_name] + 1} {
            set whole 0
            continue
        }
        set plain_step [expr {[lindex $plain_points $j 2] - [lindex $plain_points [expr {$j - 1}] 2]}]
        set delta [expr {$sign * (($arrival - $previous_arrival) - $plain_step)}]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            set whole 0
            continue
        }
        set net_name [get_full_name $net]
        add_loss $net_name [net_class $net_name $pin] $delta
        if {$name eq [lindex $ranked 0]} {
            lappend worst_stages [list $pin_name $net_name $delta]
        }
        set attributed [expr {$attributed + $delta}]
    }

    set xt_required [expr {[lindex $xt_points end 2] + $sign * $xt_slack}]
    set plain_required [expr {[lindex $plain_points end 2] + $sign * $plain_slack}]
    set delta [expr {-$sign * ($xt_required - $plain_required)}]
    add_loss "(capture clock)" clock $delta
    set attributed [expr {$attributed + $delta}]

    # The plain worst path between the same pins can take another route, and
    # its slack can differ from the endpoint's plain slack.
    set total_residue [expr {$total_residue + $loss - $attributed}]
    incr matched_paths $whole
}

set class_loss {}
set class_nets {}
foreach class $classes_of_level {
    dict set class_loss $class 0.0
    dict set class_nets $class {}
}
dict for {net loss} $net_loss {
    set class [dict get $net_class_of $net]
    dict set class_loss $class [expr {[dict get $class_loss $class] + $loss}]
    dict lappend class_nets $class [list $net $loss]
}
set net_ranked [lsort -real -decreasing -stride 2 -index 1 $net_loss]

# ---------------------------------------------------------------------------
# Report and table
# ---------------------------------------------------------------------------
set failed_reasons {}
if {$failing > 0} {
    lappend failed_reasons "$failing failing endpoints"
}
if {!$quiet_equal} {
    lappend failed_reasons [format "quiet reading differs from plain by %.2f ps at %s" $quiet_deviation $quiet_endpoint]
}
set verdict [expr {[llength $failed_reasons] ? "FAIL" : "PASS"}]
set check_line [format "crosstalk %s %s %s: worst %.1f ps, %d failing" $level $mode $corner $worst $failing]

set table [open $::env(CROSSTALK_TABLE).new w]
puts $table [join [list session $level $mode $corner $side] \t]
foreach name $input_names {
    puts $table [join [list input $name $::env($name)] \t]
}
puts $table [join [list reading plain $plain_worst $plain_tns $plain_failing [dict size $plain]] \t]
puts $table [join [list reading quiet $quiet_worst $quiet_tns $quiet_failing [dict size $quiet]] \t]
puts $table [join [list reading crosstalk $worst $tns $failing [dict size $crosstalk]] \t]
puts $table [join [list quiet $quiet_deviation $quiet_endpoint $quiet_limit $quiet_equal] \t]
puts $table [join [list listed [llength $listed] [expr {min([llength $listed], $row_limit)}]] \t]
foreach row [lrange $listed 0 [expr {$row_limit - 1}]] {
    puts $table [join [list endpoint {*}$row] \t]
}
puts $table [join [list traced [dict size $traced] $matched_paths $total_loss $total_residue] \t]
foreach class $classes_of_level {
    set examples [lmap entry [lrange [lsort -real -decreasing -index 1 [dict get $class_nets $class]] 0 2] {lindex $entry 0}]
    puts $table [join [list class $class [dict get $class_loss $class] [llength [dict get $class_nets $class]] [join $examples ,]] \t]
}
foreach {net loss} [lrange $net_ranked 0 99] {
    set over [expr {[dict exists $over_tiles $net] ? [dict get $over_tiles $net] : 0}]
    puts $table [join [list net $net [dict get $net_class_of $net] $loss [dict get $net_paths $net] $over] \t]
}
puts $table [join [list check $verdict $worst $failing [join $failed_reasons {; }]] \t]
close $table

set report [open $::env(CROSSTALK_REPORT).new w]
puts $report "Crosstalk reading, level $level, mode $mode, corner $corner ($side paths)"
foreach name $input_names {
    puts $report [format "%-16s %s" $name $::env($name)]
}
puts $report [format "%-16s %d (limit %d)" "unannotated" [llength $unannotated] $unannotated_limit]
puts $report [format "%-16s %d" "over the tiles" [dict size $over_tiles]]
set group_counts {}
dict for {net group} $group_nets {
    dict incr group_counts $group
}
dict for {group count} $group_counts {
    puts $report [format "%-16s %d nets from the tiles' pins through buffers" $group $count]
}
puts $report [format "%-16s %d nets from the ports through buffers" "ports" [dict size $port_nets]]
puts $report ""
puts $report [format "%-10s %10s %12s %8s %10s" reading "worst ps" "TNS ps" failing endpoints]
foreach {reading values count} [list plain [list $plain_worst $plain_tns $plain_failing] [dict size $plain] \
                                    quiet [list $quiet_worst $quiet_tns $quiet_failing] [dict size $quiet] \
                                    crosstalk [list $worst $tns $failing] [dict size $crosstalk]] {
    lassign $values reading_worst reading_tns reading_failing
    puts $report [format "%-10s %10.1f %12.1f %8d %10d" $reading $reading_worst $reading_tns $reading_failing $count]
}
puts $report ""
puts $report [format "Quiet against plain: largest difference %.3f ps (%s), tolerance %.3f ps, %s" \
    $quiet_deviation $quiet_endpoint $quiet_limit [expr {$quiet_equal ? "equal" : "DIFFERENT"}]]
puts $report ""
puts $report [format "Endpoints with crosstalk slack under %.0f ps or a loss over %.0f ps: %d (first %d shown)" \
    $listed_slack $listed_loss [llength $listed] [expr {min([llength $listed], $row_limit)}]]
puts $report [format "  %10s %10s %8s  %s" plain crosstalk loss endpoint]
foreach row [lrange $listed 0 [expr {$row_limit - 1}]] {
    lassign $row name plain_slack crosstalk_slack loss
    puts $report [format "  %10.1f %10.1f %8.1f  %s" $plain_slack $crosstalk_slack $loss $name]
}
puts $report ""
puts $report [format "Loss by net class over the worst %d endpoints (%d traced stage by stage, loss %.1f ps, not attributed %.1f ps)" \
    [dict size $traced] $matched_paths $total_loss $total_residue]
puts $report [format "  %-14s %10s %6s  %s" class "loss ps" nets "largest nets"]
foreach class $classes_of_level {
    set examples [lmap entry [lrange [lsort -real -decreasing -index 1 [dict get $class_nets $class]] 0 2] {lindex $entry 0}]
    puts $report [format "  %-14s %10.1f %6d  %s" $class [dict get $class_loss $class] \
        [llength [dict get $class_nets $class]] [join $examples {, }]]
}
puts $report ""
puts $report "Stages of the worst path"
puts $report [format "  %10s  %-50s %s" "loss ps" pin net]
foreach stage $worst_stages {
    lassign $stage pin_name net_name delta
    puts $report [format "  %10.1f  %-50s %s" $delta $pin_name $net_name]
}
puts $report ""
puts $report "Nets that lose most"
puts $report [format "  %10s %6s %-14s %8s  %s" "loss ps" paths class "over um" net]
foreach {net loss} [lrange $net_ranked 0 79] {
    set over [expr {[dict exists $over_tiles $net] ? [dict get $over_tiles $net] : 0}]
    puts $report [format "  %10.1f %6d %-14s %8.1f  %s" $loss [dict get $net_paths $net] \
        [dict get $net_class_of $net] $over $net]
}
puts $report ""
close $report

# Worst path with crosstalk, and the same endpoint without
set worst_pin [dict get $pin_of [lindex $ranked 0]]
foreach {state title} {on "Worst path with crosstalk" off "The same endpoint, plain"} {
    crosstalk_terms $state
    set report [open $::env(CROSSTALK_REPORT).new a]
    puts $report $title
    close $report
    report_checks -path_delay $side -to $worst_pin -fields {slew cap input_pins fanout} -digits 1 \
        >> $::env(CROSSTALK_REPORT).new
}

set report [open $::env(CROSSTALK_REPORT).new a]
puts $report "$check_line  $verdict"
close $report
file rename -force $::env(CROSSTALK_TABLE).new $::env(CROSSTALK_TABLE)
file rename -force $::env(CROSSTALK_REPORT).new $::env(CROSSTALK_REPORT)

puts [format "plain %s %s %s: worst %.1f ps, %d failing; quiet differs by %.3f ps" \
    $level $mode $corner $plain_worst $plain_failing $quiet_deviation]
puts "$check_line  $verdict"
if {$verdict ne "PASS"} {
    error "$check_line: [join $failed_reasons {; }]"
}
