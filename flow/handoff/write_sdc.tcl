# ---------------------------------------------------------------------------
# write_sdc.tcl   Hand-off SDC with the port references resolved
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Routed database at one corner
# ---------------------------------------------------------------------------
set corner [string tolower $::env(HANDOFF_CORNER)]
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
read_spef -corner $corner $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Port references
# ---------------------------------------------------------------------------
# The source counts its port delays from [at_mean_arrival CLOCK], the
# register whose clock arrival lies nearest the mean at every corner of the
# session. That register is written out as the delays' -reference_pin, so its
# arrival is still taken on each side, as in the source. The register picked
# depends on the corners loaded, so the session holds this corner alone, as a
# sign-off session does, and the file is exact at this corner only.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel

set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} $text] {
    if {[dict exists $references $call]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words' and no reference register"
    }
    set name [get_full_name [lindex $words 3]]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
        error "$name does not name exactly one pin"
    }
    dict set references $call [list [lindex $words 1] $name]

    with_output_to_variable arrival {
        report_arrival -scene $corner -digits 3 $found
    }
    regexp {\(\S+ \^\) r (\S+)} $arrival -> early_late
    puts "reference of $clock at [string toupper $corner]: $name"
    puts [format "  mean %8.3f ps, reference %s ps" [mean_clock_arrival $clock] $early_late]
}

# at_mean_arrival also propagates every clock once the tree is built.
set propagated {}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && [$clock is_propagated]} {
        lappend propagated [get_name $clock]
    }
}

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------
set output  $::env(SDC_OUT)
set rule    "# [string repeat - 75]"
set lines   [split [string trimright $text \n] \n]

# The source's own banner gives way to the generated one.
if {[lindex $lines 0] eq $rule && [lindex $lines 2] eq $rule} {
    set lines [lrange $lines 3 end]
}

set body {}
set noted 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {\[at_mean_arrival\s} $line] && !$noted} {
        lappend body "# Resolved in a session of [string toupper $corner] alone. Port delays count from"
        lappend body "# this register's clock arrival, which lies nearest the mean at [string toupper $corner]."
        lappend body "# The other corners have files of their own."
        foreach clock $propagated {
            lappend body "set_propagated_clock \[get_clocks {$clock}\]"
        }
        set noted 1
    }
    dict for {call reference} $references {
        lassign $reference clock name
        set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $line]
    }
    lappend body $line
}

set forbidden {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built}
foreach line $body {
    foreach word $forbidden {
        if {[string first $word $line] >= 0} {
            error "hand-off SDC still refers to $word: $line"
        }
    }
    if {[regexp {^\s*source\s} $line]} {
        error "hand-off SDC still sources a file: $line"
    }
}

set channel [open $output.new w]
puts $channel $rule
puts $channel "# [file tail $output]   Generated at [string toupper $corner] by [info script] from $::env(SDC_FILE)"
puts $channel $rule
puts $channel [join $body \n]
close $channel
file rename -force $output.new $output
puts "wrote $output"
