proc fail {reason} {
    puts "FAIL reference_budget_$::scene: $reason"
    exit 1
}

# INPUTS
set scene [string tolower "[lindex [array get ::env CHECK_CORNER] 1]_[lindex [array get ::env CHECK_MODE] 1]"]
foreach name {CHECK_CORNER CHECK_MODE CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SIGNOFF_SDC CHECK_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "cannot run: $name is not given"
    }
}
foreach input [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_SIGNOFF_SDC)]] {
    if {![file isfile $input]} {
        fail "cannot run: no file $input"
    }
}

if {[catch {
    foreach library $::env(CHECK_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design ade
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_SDC)
} detail]} {
    fail "cannot run: $detail"
}

# REFERENCE PINS OF BOTH FILES
# {clock pin} of the first port delay with a reference pin on each clock
proc reference_pins {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set found [dict create]
    foreach line [split $text \n] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]
            && ![dict exists $found $clock]} {
            dict set found $clock $pin
        }
    }
    if {![dict size $found]} {
        fail "$path holds no port delay with a reference pin"
    }
    return $found
}

# Mean of the early and late arrival of the clock's rising edge at the pin
proc rising_arrival {clock pin} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        fail "reference pin $pin is not in $::env(CHECK_NETLIST)"
    }
    with_output_to_variable report [list report_arrival -digits 2 $found]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $report -> early late]} {
        fail "no arrival of $clock's rising edge at $pin: $report"
    }
    expr {($early + $late) / 2}
}

# BUDGET DIFFERENCE
# A port delay counts from its reference pin's clock arrival, so with the hand-off
# file an input arrives, and an output is required, later than in sign-off's timing
# of this corner by the difference of the two arrivals.
set handoff [reference_pins $::env(CHECK_SDC)]
set signoff [reference_pins $::env(CHECK_SIGNOFF_SDC)]
set file [open $::env(CHECK_REPORT) w]
dict for {clock pin} $signoff {
    if {![dict exists $handoff $clock]} {
        fail "$clock has no port delay with a reference pin in $::env(CHECK_SDC)"
    }
    set ours [rising_arrival $clock [dict get $handoff $clock]]
    set theirs [rising_arrival $clock $pin]
    puts $file [format "note reference_budget_%s: %s hand-off %s at %.1f ps, sign-off %s at %.1f ps, difference %+.1f ps" \
        $scene $clock [dict get $handoff $clock] $ours $pin $theirs [expr {$ours - $theirs}]]
}
close $file
