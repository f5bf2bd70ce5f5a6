proc fail {reason} {
    puts "FAIL scan_hold: $::env(CHECK_CORNER) shift: $reason"
    exit 1
}

# INPUTS
if {![info exists ::env(CHECK_CORNER)] || [string trim $::env(CHECK_CORNER)] eq ""} {
    puts "FAIL scan_hold: cannot run: CHECK_CORNER is not given"
    exit 1
}
foreach name {CHECK_LIBS CHECK_LEFS CHECK_DEF CHECK_SDC CHECK_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "cannot run: $name is not given"
    }
}
foreach input [concat $::env(CHECK_LIBS) $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_SPEF)]] {
    if {![file isfile $input]} {
        fail "cannot run: no file $input"
    }
}

# DESIGN
if {[catch {
    suppress_message STA 1212
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    read_sdc $::env(CHECK_SDC)
    read_spef $::env(CHECK_SPEF)
} detail]} {
    fail "cannot run: $detail"
}
set_propagated_clock [all_clocks]
sta::find_timing

# SCAN INPUTS
# The scan data input of every scan flop, and the flop's scan enable, which the
# mode must hold at 1.
set scan_inputs {}
set enables_not_held 0
foreach flop [all_registers -cells -edge_triggered] {
    set scan_input ""
    set enable ""
    foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
        switch -- [get_property $pin lib_pin_name] {
            SI { set scan_input $pin }
            SE { set enable $pin }
        }
    }
    if {$scan_input eq ""} {
        continue
    }
    lappend scan_inputs $scan_input
    if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "1"} {
        incr enables_not_held
    }
}
set total [llength $scan_inputs]
if {$total == 0} {
    fail "cannot run: no scan flops in $::env(CHECK_DEF)"
}
if {$enables_not_held} {
    fail "cannot run: $enables_not_held of $total scan flops have no scan enable held at 1 by $::env(CHECK_SDC)"
}

# HOLD CHECKS
# Every end of a min path, and the scan inputs among them that end in a hold check.
set held [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] eq "hold"} {
        dict set held [get_full_name [$end pin]] 1
    }
}
set unchecked {}
foreach pin $scan_inputs {
    if {![dict exists $held [get_full_name $pin]]} {
        lappend unchecked [get_full_name $pin]
    }
}

set checked [expr {$total - [llength $unchecked]}]
set result "$checked of $total scan inputs have a hold check ($::env(CHECK_SPEF))"
if {[llength $unchecked]} {
    fail "$result, first unchecked [lindex $unchecked 0]"
}
puts "PASS scan_hold: $::env(CHECK_CORNER) shift: $result"
