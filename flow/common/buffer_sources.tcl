# ---------------------------------------------------------------------------
# buffer_sources.tcl   Added buffers of one kind, counted by what drives them
# ---------------------------------------------------------------------------
# Reads a routed database (STAGE_IN) and, for every instance whose name
# matches BUFFER_PATTERN (for example hold buffers, hold<n>), walks back
# through the buffers that layout added until it reaches the driver that
# synthesis made: a port, a pin of a hardened block, a register or a gate.
# Then walks forward to what the buffer reaches. Writes the counts by source
# and reach to SOURCES_REPORT, largest first. A buffer whose walk ends
# nowhere is counted as "no driver" or "no load", never dropped.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set pattern $::env(BUFFER_PATTERN)

# Names that layout gives to the buffers it adds.
set added {^(hold|eco_hold|load_slew|rebuffer|split|input|output|wire|max_length|cascade_delay)\d+$}

proc added_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] &&
          [regexp $::added [$inst getName]]}
}

proc source_of {inst} {
    set seen 0
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "no driver"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return "port [regsub {\[\d+\]$} [$bterm getName] {[*]}]"
            }
            return "no driver"
        }
        set upstream [$driver getInst]
        if {[added_buffer $upstream] && [incr seen] < 1000} {
            set inst $upstream
            continue
        }
        set master [$upstream getMaster]
        if {[$master isBlock]} {
            return "[$upstream getName]/[regsub {\[\d+\]$} [[$driver getMTerm] getName] {[*]}]"
        }
        if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            return "register"
        }
        return "gate"
    }
}

# What the buffer's output reaches through added buffers: register SI or D
# pins, macro or block pins, ports, gates; several kinds are joined by "+".
proc ends_of {inst} {
    set kinds [dict create]
    set frontier [list $inst]
    set steps 0
    while {[llength $frontier] && [incr steps] < 1000} {
        set next {}
        foreach buffer $frontier {
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                dict set kinds port 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[added_buffer $load]} {
                    lappend next $load
                } elseif {[$master isBlock]} {
                    dict set kinds "[$master getName] pin" 1
                } elseif {[string match SDF* [$master getName]] && $pin in {SI D SE}} {
                    dict set kinds "register $pin" 1
                } else {
                    dict set kinds gate 1
                }
            }
        }
        set frontier $next
    }
    if {![dict size $kinds]} {
        return "no load"
    }
    join [lsort [dict keys $kinds]] +
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    dict incr counts "[source_of $inst] -> [ends_of $inst]"
    incr total
}
set rows {}
dict for {name count} $counts {
    lappend rows [list $count $name]
}
set channel [open $::env(SOURCES_REPORT) w]
puts $channel [format "%-64s %8s" "source -> what it reaches" "buffers"]
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $channel [format "%-64s %8d" [lindex $row 1] [lindex $row 0]]
}
puts $channel [format "%-64s %8d" "all, named $pattern" $total]
close $channel
