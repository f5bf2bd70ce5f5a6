# Mean clock arrival at the port registers of a routed layout, for comparing root cells
# and trims between trial layouts before a whole sign-off. Only sign-off's clock_arrival
# figures count.
#
# The port registers here are the registers of a clock in the fan-out of the data
# inputs and the fan-in of the data outputs (clocks, resets and scan ports left out).
# Sign-off picks its own set, so the means differ from its figures by an offset that
# depends on the corner: compare only the differences between two layouts timed alike.
#
# TRIAL_CORNER (SS or FF), TRIAL_LIBS, TRIAL_LEFS, TRIAL_DEF, TRIAL_SDC, TRIAL_SPEF
# (sign-off's parasitics of that corner, from signoff run --only parasitics).

proc fail {reason} {
    puts "FAIL clock_trial: $reason"
    exit 1
}
foreach name {TRIAL_CORNER TRIAL_LIBS TRIAL_LEFS TRIAL_DEF TRIAL_SDC TRIAL_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "cannot run: $name is not given"
    }
}
foreach input [concat $::env(TRIAL_LIBS) $::env(TRIAL_LEFS) [list $::env(TRIAL_DEF) $::env(TRIAL_SDC) $::env(TRIAL_SPEF)]] {
    if {![file isfile $input]} {
        fail "cannot run: no file $input"
    }
}
if {[catch {
    suppress_message STA 1212
    foreach lib $::env(TRIAL_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(TRIAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(TRIAL_DEF)
    read_sdc $::env(TRIAL_SDC)
    read_spef $::env(TRIAL_SPEF)
} detail]} {
    fail "cannot run: $detail"
}
set_propagated_clock [all_clocks]
sta::find_timing

set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_)} [get_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} {
        lappend outputs $port
    }
}
set at_ports [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set at_ports [get_full_name $cell] 1
}
foreach clock {clk_core clk_cfg} {
    set arrivals {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![dict exists $at_ports $name]} continue
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "cannot run: no arrival at $name/CLK"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "no port register of $clock"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock_trial %s %s: %d port registers, mean arrival %.1f ps, least %.1f, most %.1f" \
        $::env(TRIAL_CORNER) $clock [llength $arrivals] [expr {$sum / [llength $arrivals]}] \
        [lindex $arrivals 0] [lindex $arrivals end]]
}
