# ---------------------------------------------------------------------------
# checks.tcl   Stage checks that stop the flow
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Reads an SDC in which every object query must find something. The timer
# only warns on a name that matches nothing, so the queries are wrapped for
# the length of the read. Queries with -of_objects or -quiet pass untouched.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            if {"-of_objects" in $args || "-quiet" in $args || ![llength $args]} {
                return [::strict_sdc_QUERY {*}$args]
            }
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::strict_sdc_QUERY {*}$options $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return [::strict_sdc_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_sdc_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Every register clocked and every endpoint constrained.
proc check_constrained {report} {
    with_output_to_variable found {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set channel [open $report w]
    puts -nonewline $channel $found
    close $channel
    if {[string trim $found] ne ""} {
        puts $found
        error "constraint gaps, see $report"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Placed and fixed, inside the core, on the site grid and clear of each other.
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site_x [[lindex [$block getRows] 0] getSpacing]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_x} {
            lappend faults "$name is off the site grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {![llength $macros]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "check_macros: [llength $macros] macros legal"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Every supply pin of every instance on its net, and both nets one piece.
# Before legal placement the cells stand off the rails, so the grid is then
# judged as at the floorplan.
proc check_supplies {report {legal 1}} {
    set block  [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net -error_file $report.$net {*}$options} message]} {
            lappend faults "$net grid: $message"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] unconnected supply pins or grids:\n  [join [lrange $faults 0 19] "\n  "]"
    }
    puts "check_supplies: every supply pin connected"
}
