# LIMITS
# Skew and insertion are the project's own bounds for the whole tree of each clock.
# The sign-off holds only the registers at ports near their mean arrival. The slew
# bound is the target the tree is built to at the register clock pins (CTS_ARGS
# -max_slew 60), flops and macros. Clock gates' clock pins are reported beside them
# and left to Liberty's limits in sign-off's electrical check. Every bound holds at
# each corner in each mode.
set skew_limit_ps 60.0
set insertion_limit_ps 400.0
set slew_limit_ps 60.0

proc fail {reason} {
    puts "FAIL clock_tree: $::scene: $reason"
    exit 1
}

# INPUTS
# One session judges one corner in one mode. OpenSTA mixes the corners of a session
# that loads several, so the make rule starts a session for each.
set scene [string trim "[lindex [array get ::env CHECK_CORNER] 1] [lindex [array get ::env CHECK_MODE] 1]"]
foreach name {CHECK_CORNER CHECK_MODE CHECK_LIBS CHECK_LEFS CHECK_DEF CHECK_SDC CHECK_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "cannot run: $name is not given"
    }
}
foreach input [concat $::env(CHECK_LIBS) [list $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_SPEF)]] {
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
} detail]} {
    fail "cannot run: $detail"
}

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time\s+1(\w+)} $units -> time_unit] || $time_unit ne "ps"} {
    fail "cannot run: the time unit is not ps: $units"
}

# PARASITICS
if {[catch {read_spef $::env(CHECK_SPEF)} detail]} {
    fail "cannot run: $::env(CHECK_SPEF) is not readable: $detail"
}
puts "parasitics: $scene $::env(CHECK_SPEF)"
set_propagated_clock [all_clocks]

# OpenSTA crashes on a pin property read before the timing graph exists.
sta::find_timing

# CLOCK NETS WITHOUT PARASITICS
# A SPEF of another layout leaves nets without parasitics, in whole or in part, and a
# clock net without them times as an ideal wire. The open outputs of the spare cells
# are expected here. The report lists each driver indented by one space and, for a
# net annotated in part, its bare loads by two.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set headers 0
set bare_clock_drivers {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        incr headers
        continue
    }
    if {[string trim $line] eq "" || [regexp {^  \S+$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
        fail "cannot run: unparsed line in the parasitics report: $line"
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        if {[sta::is_clock $pin]} {
            lappend bare_clock_drivers $driver
        }
    } elseif {$driver in $clock_sources} {
        lappend bare_clock_drivers $driver
    } elseif {[get_ports -quiet $driver] eq ""} {
        fail "cannot run: unannotated driver $driver is not in the design"
    }
}
if {$headers != 2} {
    fail "cannot run: the parasitics report has $headers of its 2 sections"
}
if {[llength $bare_clock_drivers]} {
    fail "[llength $bare_clock_drivers] clock nets lack parasitics in $::env(CHECK_SPEF), first driven by [lindex $bare_clock_drivers 0]"
}

# CLOCK PINS
# Every clock input of a flop, clock gate or macro, by the clocks that reach it. The
# header memories' write clock is no register clock to OpenSTA, so the pins are taken
# from the libraries' clock attribute and not from all_registers.
set clock_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    foreach clock [get_property $pin clocks] {
        dict lappend clock_pins [get_name $clock] $pin
    }
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "cannot run: no $property at [get_full_name $pin]"
    }
    return $value
}

# LATENCY AND SLEW BY CLOCK
# Skew is the spread of the latencies over all of a clock's flops, which bounds the
# skew between any launching and capturing pair. Clock gates and macros are no leaves
# of the tree, so they count for slew only.
set failures 0
set judged 0
foreach clock [get_clocks *] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend latencies $arrival
    }

    # A clock gate whose CLK to GCLK arc is conditional passes no rising edge once
    # case analysis fixes its enables, as the kit's libraries do in shift. The flops
    # behind it would go untimed, so they fail the check.
    if {[llength $unclocked]} {
        fail "[llength $unclocked] flops on $name get no rising clock edge, first [lindex $unclocked 0]"
    }
    if {[llength $latencies] == 0} {
        fail "cannot run: no registers on $name"
    }

    if {![dict exists $clock_pins $name]} {
        fail "cannot run: no clock pins on $name"
    }
    set worst [dict create flops {-1.0 none 0 0} gates {-1.0 none 0 0} macros {-1.0 none 0 0}]
    foreach pin [dict get $clock_pins $name] {
        set instance [$pin instance]
        if {[get_property $instance is_clock_gate]} {
            set kind gates
        } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            set kind macros
        } else {
            set kind flops
        }
        lassign [dict get $worst $kind] worst_slew worst_pin count over
        set slew [pin_value $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit_ps && $kind ne "gates"} {
            incr over
        }
        dict set worst $kind [list $worst_slew $worst_pin [incr count] $over]
    }
    set worst_slew -1.0
    set by_kind {}
    dict for {kind entry} $worst {
        lassign $entry slew pin count over
        if {$count == 0} {
            continue
        }
        if {$kind eq "gates"} {
            lappend by_kind [format "%d %s %.0f ps, not bounded" $count $kind $slew]
            continue
        }
        lappend by_kind [format "%d %s %.0f ps with %d over" $count $kind $slew $over]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }

    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$most - $least}]
    set result [format "%s %s, %d flops, insertion %.0f / %.0f / %.0f ps (mean / min / max, limit %.0f), skew %.0f ps (limit %.0f), register clock-pin slew %.0f ps at %s (limit %.0f; %s)" \
        $scene $name [llength $latencies] $mean $least $most $insertion_limit_ps $skew $skew_limit_ps \
        $worst_slew $worst_pin $slew_limit_ps [join $by_kind " / "]]
    if {$most <= $insertion_limit_ps && $skew <= $skew_limit_ps && $worst_slew <= $slew_limit_ps} {
        puts "PASS clock_tree: $result"
    } else {
        puts "FAIL clock_tree: $result"
        incr failures
    }
    incr judged
}
if {$judged == 0} {
    fail "cannot run: no clock in $::env(CHECK_SDC)"
}
if {$failures} {
    exit 1
}
