# ---------------------------------------------------------------------------
# scan_swap.tcl   Swap every flop for its scan twin
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

# DFFHQNxN becomes SDFHxN of the same drive and threshold. Both have QN
# only, so the data path keeps its polarity. The twin has more pins, which
# the database cannot swap in place, so each flop is made anew under its own
# name and wiring. Until the chains are stitched after global placement, SI
# shares the D net, which changes no function and leaves no open or untimed
# scan pin behind.
set block   [ord::get_db_block]
set db      [ord::get_db]
set swapped 0
set plain   {}

# SE goes to the net on the clock gates' test enables: scan_en itself in the
# tile, the output of the scan enable register at the top. That register
# stays a plain flop, since its own SE would be its output.
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
            lappend enable_nets $net
        }
    }
}
if {[llength $enable_nets] != 1} {
    error "scan_swap: the clock gates' SE pins are on [llength $enable_nets] nets, one was expected"
}
set scan_en [lindex $enable_nets 0]
set enable_register {scan_enable_q*}
puts "scan_swap: SE on [$scan_en getName]"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $enable_register [$inst getName]]} {
        continue
    }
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
