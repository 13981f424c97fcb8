# ---------------------------------------------------------------------------
# scan_swap.tcl   Swap every flop for its scan twin
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

# DFFHQNxN becomes SDFHxN of the same drive and threshold. Both have QN
# only, so the data path keeps its polarity. The twin has more pins, which
# the database cannot swap in place, so each flop is made anew under its own
# name and wiring. SE goes to scan_en. Until the chains are stitched after
# global placement, SI shares the D net, which changes no function and
# leaves no open or untimed scan pin behind.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set plain   {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
}
global_connect

if {[llength $plain]} {
    error "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped"

write_db $::env(STAGE_OUT)
