# ---------------------------------------------------------------------------
# handoff_sdc_timing.tcl   Worst slack of each port group under one SDC
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

set_thread_count $::env(NUM_CORES)

set corner [string tolower $::env(CHECK_CORNER)]
set spef $::env(SPEF_FILE)

foreach file [list $::env(NETLIST) $::env(SDC_FILE) $spef] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------
# Both SDCs are read into the same session set-up, so that only the
# constraints differ. The session holds one corner, as a sign-off session
# does, because the source's reference register depends on the corners loaded.
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef -corner $corner $spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# A hand-off SDC must read without /opt/signoff/sdc.tcl, so its procedures
# must neither exist before the read nor be brought in by it.
set procedures {at_mean_arrival mean_clock_arrival}
if {$::env(SDC_KIND) ni {source handoff}} {
    error "SDC_KIND is $::env(SDC_KIND), not source or handoff"
}
set self_contained [expr {$::env(SDC_KIND) eq "handoff"}]
if {$self_contained && [llength [info commands at_mean_arrival]]} {
    error "at_mean_arrival exists before the hand-off SDC is read"
}

# A hand-off SDC is exact only at the corner it was written for.
if {$self_contained} {
    set channel [open $::env(SDC_FILE)]
    set banner [lindex [split [read $channel] \n] 1]
    close $channel
    if {![string match "* Generated at [string toupper $corner] *" $banner]} {
        error "$::env(SDC_FILE) was not written for [string toupper $corner]: $banner"
    }
}

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
if {$self_contained} {
    foreach command $procedures {
        if {[llength [info commands $command]]} {
            error "$::env(SDC_FILE) brings in $command"
        }
    }
}

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
set groups {
    casc_in_  {casc_in_valid casc_in_slot casc_in_data[*]}
    casc_out_ {casc_out_valid casc_out_slot casc_out_data[*]}
    step_     {step_*}
    wr_       {wr_*}
    status_   {status_*}
    control   {rst_n scan_en test_mode scan_in[*]}
    scan_out  {scan_out[*]}
}

# Worst path of a side at one corner: {slack start end}, or empty.
proc worst_path {corner side arguments} {
    set worst {}
    foreach path [find_timing_paths {*}$arguments -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc group_worst {corner side inputs outputs} {
    set worst {}
    foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} continue
        set path [worst_path $corner $side [list $option $ports]]
        if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
        }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set table [open $::env(TIMING_TABLE).new w]
puts $table [join {corner group side slack_ps startpoint endpoint} \t]
proc row {table corner group side worst} {
    if {[llength $worst]} {
        lassign $worst slack start end
        set slack [format %.4f $slack]
    } else {
        lassign {none - -} slack start end
    }
    puts $table [join [list [string toupper $corner] $group $side $slack $start $end] \t]
}

dict for {group patterns} $groups {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach {side name} {max setup min hold} {
        row $table $corner $group $name [group_worst $corner $side $inputs $outputs]
    }
}
foreach {side name} {max setup min hold} {
    row $table $corner overall $name [worst_path $corner $side {}]
}
close $table
file rename -force $::env(TIMING_TABLE).new $::env(TIMING_TABLE)
puts "wrote $::env(TIMING_TABLE)"
