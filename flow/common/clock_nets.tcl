# ---------------------------------------------------------------------------
# clock_nets.tcl   Clock nets, clock pin slews and insertion delay
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/clock_rules.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# Nets of the clock network and the rule each carries
set block [ord::get_db_block]
set channel [open $::env(CLOCK_NET_LIST) w]
dict for {name level} [clock_net_levels clk] {
    set rule [[$block findNet $name] getNonDefaultRule]
    puts $channel "$name $level [expr {$rule eq "NULL" ? "default" : [$rule getName]}]"
}
close $channel

# Slew at the registers' and macros' clock pins
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_clock]} continue
    lappend slews [get_property $pin slew_max_rise]
}
foreach pin [get_pins -quiet -hierarchical */clk] {
    lappend slews [get_property $pin slew_max_rise]
}
if {![llength $slews]} {
    error "clock_nets: no clock pins found"
}
set sum 0.0
foreach slew $slews {
    set sum [expr {$sum + $slew}]
}

set channel [open $::env(CLOCK_NET_REPORT) w]
puts $channel [format "%-36s %10.1f ps" "mean register arrival" [mean_clock_arrival clk]]
puts $channel [format "%-36s %10.1f ps" "clock pin slew, mean" [expr {$sum / [llength $slews]}]]
puts $channel [format "%-36s %10.1f ps" "clock pin slew, largest" [tcl::mathfunc::max {*}$slews]]
puts $channel [format "%-36s %10d" "clock pins" [llength $slews]]
close $channel
