foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PATHS_SET_RC)
estimate_parasitics -placement

# ENDS UNDER ZERO
# Setup at the slow corner on estimated wires with ideal clocks, derates and
# uncertainty as the constraints give them
proc unit {name} {
    regsub {^(g_bank\\\[\d\\\]\.u_bank\.[^.]+|g_bank\[\d\]\.u_bank\.[^.]+|u_[^.]+)\..*$} $name {\1} unit
    if {$unit eq $name} {
        return "top"
    }
    return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
puts "ends_under_zero [llength $ends]"
set by_unit [dict create]
foreach path $ends {
    dict incr by_unit [unit [get_full_name [get_property $path endpoint]]]
}
dict for {name count} $by_unit {
    puts "unit $name $count"
}

# WORST TWENTY
set rank 0
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 19] {
    incr rank
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "worst %2d %7.1f ps %s <- %s (%s)" $rank [get_property $path slack] $end $start [unit $end]]
}
# OPERAND MACROS
# A bank's operand memory is one macro or two halves. Of two halves, the one whose
# centre lies nearer the die's vertical centre line is the inner one. A single macro,
# or two halves at the same distance, is reported unsplit.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set halves [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {^(.*u_operand_ram)\.u_macro(_lo|_hi)?$} $name -> memory]} {
        set box [$inst getBBox]
        dict lappend halves $memory [list $name [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)}]]
    }
}
set operand_side [dict create]
dict for {memory macros} $halves {
    set macros [lsort -real -index 1 $macros]
    set sides [lrepeat [llength $macros] ""]
    if {[llength $macros] == 2 && [lindex $macros 0 1] < [lindex $macros 1 1]} {
        set sides {_inner _outer}
    }
    foreach macro $macros side $sides {
        dict set operand_side [lindex $macro 0] $side
    }
}

# WORST END OF EACH PATH CLASS
# Each end is classed by the units of its worst path's start and end, so a class shows
# its worst end whose own worst path belongs to it.
proc part {name} {
    if {[regexp {^(msg[01]_|core_credit)} $name]} { return message_in }
    if {[regexp {^dsp} $name]} { return dispatch_pin }
    if {[regexp {^(cfg_|clk_cfg|rst_cfg)} $name]} { return register_port }
    if {[regexp {u_ingress|u_router} $name]} { return ingress }
    if {[regexp {u_bank\.u_queue\.} $name]} { return queue }
    if {[regexp {u_bank\.u_(match|header_ram|operand_ram|operand_store)\.} $name]} { return match }
    if {[regexp {u_bank\.u_(assembler|ready_queue)\.} $name]} { return assembler }
    if {[regexp {u_crossbar\.} $name]} { return port }
    if {[regexp {u_reg_port\.|u_reg_core\.} $name]} { return register_port }
    if {[regexp {u_allocator\.} $name]} { return allocator }
    return other
}
# Paths into and out of the operand macros are judged first, as the unit classes
# would otherwise take them.
proc path_class {start end} {
    if {[regexp {^(.*)/(addr_in|ce_in|we_in|wd_in)(\[\d+\])?$} $end -> macro]
        && [dict exists $::operand_side $macro]} {
        return into_operand[dict get $::operand_side $macro]
    }
    if {[regexp {^(.*)/[^/]+$} $start -> macro] && [dict exists $::operand_side $macro]} {
        return from_operand[dict get $::operand_side $macro]
    }
    set from [part $start]
    set to [part $end]
    if {$from eq "register_port" || $to eq "register_port"} { return register_port }
    if {$from in {message_in ingress} && $to eq "queue"} { return ingress_to_queue }
    if {$from eq "queue" && $to eq "match"} { return queue_to_match }
    if {$from eq "match" && $to eq "assembler"} { return match_to_assembler }
    if {$from in {match assembler} && $to eq "port"} { return bank_to_port }
    if {$from eq "port" && $to eq "dispatch_pin"} { return port_to_pin }
    return "other:${from}_to_$to"
}
proc keep_worst {class path} {
    set slack [get_property $path slack]
    if {![dict exists $::class_worst $class] || $slack < [lindex [dict get $::class_worst $class] 0]} {
        dict set ::class_worst $class [list $slack [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    }
}
set class_worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    keep_worst [path_class $start $end] $path
}

# The ends that take the read data have worse paths from other logic, so classing by
# each end's worst path can leave the classes from the operand memory empty. They hold
# instead the worst path that starts at a macro of their side, even when that end's
# own worst path falls in another class.
set sources [dict create]
foreach cell [get_cells -quiet -hierarchical *u_operand_ram.u_macro*] {
    set name [get_full_name $cell]
    if {[dict exists $operand_side $name]} {
        dict lappend sources from_operand[dict get $operand_side $name] $cell
    }
}
dict for {class cells} $sources {
    foreach path [find_timing_paths -path_delay max -from $cells -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        keep_worst $class $path
    }
}
# The named classes, then the worst of the ends in no named class
set other {}
foreach class [lsort [dict keys $class_worst]] {
    lassign [dict get $class_worst $class] slack end start
    if {[string match other:* $class]} {
        if {![llength $other] || $slack < [lindex $other 1]} {
            set other [list [string range $class 6 end] $slack $end $start]
        }
        continue
    }
    puts [format "class %-20s %7.1f ps %s <- %s" $class $slack $end $start]
}
if {[llength $other]} {
    lassign $other class slack end start
    puts [format "class %-20s %7.1f ps %s <- %s (%s)" other $slack $end $start $class]
}
report_wns -max -digits 1
report_tns -max -digits 1
