# ---------------------------------------------------------------------------
# load_corners.tcl   Open a stage database at the SS and FF corners
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

# SS carries setup and FF carries hold. The macros have one typical view,
# which both corners read.
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)

# After the tree the SDC is read with the tree in place, so that the port
# delays count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FILE)

# Settings of the layout tool that have no OpenROAD command, if given. They
# follow the constraints, which some of them need.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed on the
# upper layers, and M5 has 19.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Slack summary
# ---------------------------------------------------------------------------
# Worst setup and hold path of each corner into REPORT, and to the log.
proc report_corner_slacks {report} {
    set channel [open $report w]
    puts $channel "[file tail $::env(STAGE_OUT)]"
    close $channel
    foreach corner {ss ff} {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 >> $report
            report_checks -path_delay $side -scenes $corner -fields {fanout capacitance slew} -digits 1 >> $report
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_tns -min -digits 1
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Mean register arrival of each corner, which is the tile's insertion delay,
# and the early and late arrival at each macro's clock pin, into REPORT.
proc report_clock_arrivals {report} {
    set channel [open $report w]
    foreach corner {ss ff} {
        puts $channel [format "%-44s %8.1f ps" "mean register arrival, $corner" [mean_clock_arrival clk $corner]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        foreach corner {ss ff} {
            with_output_to_variable arrival {
                report_arrival -scene $corner -digits 1 $pin
            }
            regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late
            puts $channel [format "%-44s %8.1f to %.1f ps" "[string map {\\ {}} [$inst getName]], $corner" $early $late]
        }
    }
    close $channel
}
