read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# SINKS OF A BUFFER CHAIN
# A hold buffer is counted by the pins at the end of its chain of hold buffers: a
# macro input, the scan input of a flop, or any other pin.
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc chain_kind {inst} {
    set kinds {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[is_hold_buffer $sink]} {
                lappend nets [[$sink findITerm Y] getNet]
            } elseif {[$master isBlock]} {
                dict set kinds "SRAM input" 1
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                dict set kinds "scan link" 1
            } else {
                dict set kinds "function path" 1
            }
        }
        if {[llength [$net getBTerms]]} {
            dict set kinds "output port" 1
        }
    }
    if {[dict size $kinds] != 1} {
        return "mixed"
    }
    return [lindex [dict keys $kinds] 0]
}

# SOURCE OF A BUFFER CHAIN
# A hold buffer is also counted by what drives the head of its chain: a message input,
# a credit input, another input port, or a cell inside the block.
proc chain_source {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                if {[string match msg* $port]} { return "message input" }
                if {[string match core_credit* $port]} { return "credit input" }
                return "other input"
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_hold_buffer $driver]} {
            return "internal"
        }
        set inst $driver
    }
    return "internal"
}

set kinds {"scan link" "SRAM input" "function path" "output port" "mixed"}
set sources {"message input" "credit input" "other input" "internal" "unconnected"}
set by_source [dict create]
foreach source $sources {
    dict set by_source $source 0
}
set counts [dict create]
set listed [dict create]
foreach kind $kinds {
    dict set counts $kind 0
    dict set listed $kind 0
}

# CELLS OF THE POST-ROUTE REPAIR
set repair_cells [dict create]
if {[info exists ::env(HOLD_REPAIR_CELLS)] && $::env(HOLD_REPAIR_CELLS) ne ""} {
    set file [open $::env(HOLD_REPAIR_CELLS)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "added"} {
            dict set repair_cells [lindex $line 1] [lindex $line 2]
        }
    }
    close $file
}

set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set kind [chain_kind $inst]
    dict incr counts $kind
    dict incr by_source [chain_source $inst]
    incr total
    if {[dict exists $repair_cells [$inst getName]]} {
        dict incr listed $kind
    }
}

puts [format "%-14s %8s %10s" kind buffers "post-route"]
foreach kind $kinds {
    puts [format "%-14s %8d %10d" $kind [dict get $counts $kind] [dict get $listed $kind]]
}
puts [format "%-14s %8d %10d" total $total [tcl::mathop::+ {*}[dict values $listed]]]
puts "post-route repair cells [dict size $repair_cells], hold buffers among them [tcl::mathop::+ {*}[dict values $listed]]"
puts [format "%-14s %8s" source buffers]
foreach source $sources {
    puts [format "%-14s %8d" $source [dict get $by_source $source]]
}
