proc fail {reason} {
    puts "FAIL shift_constraints_$::corner: $reason"
    exit 1
}

# INPUTS
# The chip reads the hand-off netlist, parasitics and shift constraints with the
# library list of the integration notes. This session reads them the same way.
set corner [string tolower [lindex [array get ::env CHECK_CORNER] 1]]
foreach name {CHECK_CORNER CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "cannot run: $name is not given"
    }
}
foreach input [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]] {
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
puts "parasitics: $corner $::env(CHECK_SPEF)"

# PORT DELAYS OF THE FILE
# {reference pin {clock {ports}}} and the ports that have a delay at all
set references [dict create]
set delayed [dict create]
set file [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
        continue
    }
    set names [lmap {match name} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] { set name }]
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock] || ![llength $names]} {
        fail "cannot parse this line of $::env(CHECK_SDC): [string range $line 0 160]"
    }
    foreach name $names {
        dict set delayed $name 1
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
        foreach name $names {
            dict set references $pin $clock $name 1
        }
    }
}
if {![dict size $delayed]} {
    fail "$::env(CHECK_SDC) holds no port delay"
}

# REFERENCE PINS
# A delay against a reference pin counts from the rising edge of its clock at that
# pin. A pin that its clock's rising edge does not reach leaves every port on it
# without a budget.
set lost_ports [dict create]
set lost_pins {}
set arrivals {}
dict for {pin clocks} $references {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        fail "reference pin $pin is not in $::env(CHECK_NETLIST)"
    }
    with_output_to_variable report [list report_arrival -digits 2 $found]
    dict for {clock ports} $clocks {
        if {[regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $report -> early late]} {
            lappend arrivals [format "%s %.1f ps at %s" $clock [expr {($early + $late) / 2}] $pin]
        } elseif {[regexp -line "^\\($clock \\^\\) r ---:--- " $report] || ![regexp -line "^\\($clock \\^\\)" $report]} {
            lappend lost_pins "$pin ($clock)"
            foreach name [dict keys $ports] {
                dict set lost_ports $name 1
            }
        } else {
            fail "cannot parse the arrival at $pin: $report"
        }
    }
}

# PORTS WITHOUT A DELAY
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare {}
set checked 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    incr checked
    if {![dict exists $delayed $name]} {
        lappend bare $name
    }
}

# UNTIMED PORTS
# An output is untimed when check_setup lists it among the unconstrained endpoints,
# and an input when no constrained path starts at it. Inputs that case analysis
# holds constant have no path and are left out.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set header 0
set unconstrained 0
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> unconstrained]} {
        incr header
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend endpoints $name
    } elseif {[string trim $line] ne ""} {
        fail "cannot parse this line of check_setup: $line"
    }
}
if {$header > 1 || [llength $endpoints] != $unconstrained} {
    fail "cannot parse check_setup: $unconstrained endpoints announced, [llength $endpoints] listed"
}
set untimed_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] in $endpoints} {
        lappend untimed_outputs [get_full_name $port]
    }
}

set untimed_inputs {}
set constants {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend constants $name
        continue
    }
    if {![llength [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]]} {
        lappend untimed_inputs $name
    }
}
set scan_inputs [llength [get_ports scan_in*]]
set untimed_scan [llength [lsearch -all -inline $untimed_inputs scan_in*]]
set untimed_scan_outputs [llength [lsearch -all -inline $untimed_outputs scan_out*]]

# VERDICT
set faults {}
if {[llength $lost_pins]} {
    lappend faults "[llength $lost_pins] reference pins without their clock's rising edge ([join $lost_pins {, }]), [dict size $lost_ports] ports on them"
}
if {[llength $bare]} {
    lappend faults "[llength $bare] ports without a delay ([join [lrange $bare 0 4] {, }])"
}
if {[llength $untimed_inputs] || [llength $untimed_outputs]} {
    lappend faults "[expr {[llength $untimed_inputs] + [llength $untimed_outputs]}] of $checked ports untimed\
        ([llength $untimed_inputs] inputs with $untimed_scan of $scan_inputs scan inputs, [llength $untimed_outputs] outputs\
        with $untimed_scan_outputs scan outputs)"
}
set figures [join [concat [list "$unconstrained unconstrained endpoints in all"] $arrivals [list "held constant: [join $constants { }]"]] {, }]
if {[llength $faults]} {
    puts "FAIL shift_constraints_$corner: [join $faults {; }]; $figures"
    exit 1
}
puts "PASS shift_constraints_$corner: every one of $checked ports with a delay and timed ($scan_inputs scan inputs),\
    [dict size $references] reference pins on their clock's rising edge; $figures"
