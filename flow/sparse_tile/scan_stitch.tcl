# ---------------------------------------------------------------------------
# scan_stitch.tcl   Four scan chains stitched by placed location
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# The scan flops are walked in horizontal bands, west to east and back, and
# the walk is cut into as many equal pieces as there are scan_in ports. SDFH
# has QN only, so the chain inverts from cell to cell; the shift patterns
# allow for that, and one clock needs no lockup latch.
# A level may name scan flops that stand in chains of their own outside the
# walk (::scan_stage_pattern); they keep SI on their D net.
set band [expr {round(5.4 * $dbu)}]
set flops {}
set ::scan_staged 0
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    if {[info exists ::scan_stage_pattern] && [string match $::scan_stage_pattern [$inst getName]]} {
        incr ::scan_staged
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# A level whose lower scan ports belong to it alone names their count.
if {[info exists ::env(SCAN_CHAINS)]} {
    set chains $::env(SCAN_CHAINS)
} else {
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
}
if {$chains == 0 || [llength $flops] < $chains} {
    error "[llength $flops] scan flops for $chains chains"
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set count  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net   [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 3]
        set si   [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net  [output_net $inst QN]
    }

    # The RTL ties scan_out low through a buffer; that buffer now takes the
    # chain's last QN, and a tie cell left without loads is removed.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set driver {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts $report [format "chain %d  %-14s %-14s %6d flops" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [expr {$last - $first + 1}]]
}
close $report

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_constrained $::env(REPORTS_DIR)/stitched_constrained.rpt
check_macros

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
