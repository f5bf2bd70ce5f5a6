source [file join [file dirname [info script]] port_figures.tcl]
read_liberty $::env(CHECK_LIBERTY)
set library [get_name [lindex [get_libs *] end]]

# WRAPPER
# One instance of the view with every port brought out, buses as vectors.
set ranges [dict create]
set directions [dict create]
foreach pin [get_lib_pins $library/ade/*] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend ranges $base $index
    } elseif {![dict exists $ranges $name]} {
        dict set ranges $name {}
    }
    dict set directions $name [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {base indices} $ranges {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
}
set wrapper [file join $::env(CHECK_WORK) view_ports_top.v]
set file [open $wrapper w]
puts $file "module view_ports_top ([join [dict keys $ranges] {, }]);"
puts $file [join $declarations \n]
puts $file "  ade u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_ports_top

# CONSTRAINTS
# The clocks, uncertainty, derates and output load of the block's constraints. The
# derates act on the view's arcs as the chip's own would. Port delays and exceptions
# name pins inside the block, which the view does not have.
set file [open $::env(CHECK_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set [a-z_]+ [0-9.]+|create_clock|set_clock_uncertainty|set_load)(\s|$)} $line]
        || [regexp {^\s*set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay\s*$} $line]} {
        eval $line
    }
}
close $file
if {![llength [all_clocks]]} {
    error "no clock in $::env(CHECK_SDC)"
}
set_propagated_clock [all_clocks]
set ports [timed_ports]
constrain_ports $ports
set view [port_figures $ports]
set file [open [file join $::env(CHECK_WORK) view_ports_$::env(CHECK_CORNER).txt] w]
dict for {key value} $view {
    puts $file [format "%s %.3f" $key $value]
}
close $file

# COMPARISON WITH THE FLAT BLOCK
set block [dict create]
set file [open $::env(CHECK_FIGURES)]
while {[gets $file line] >= 0} {
    lassign $line name figure value
    dict set block "$name $figure" $value
}
close $file
if {![dict exists $block {dsp0_valid late}]} {
    error "$::env(CHECK_FIGURES) holds no figure of dsp0_valid"
}

set corner $::env(CHECK_CORNER)
set faults {}
set worst_key ""
set worst 0.0
set compared 0
dict for {key value} $block {
    if {![dict exists $view $key]} {
        lappend faults "$key missing from the view"
        continue
    }
    incr compared
    set difference [expr {[dict get $view $key] - $value}]
    set allowed [expr {max(0.5, 0.01 * abs($value))}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $allowed} {
        lappend faults [format "%s %.1f ps, block %.1f ps" $key [dict get $view $key] $value]
    }
}
dict for {key value} $view {
    if {![dict exists $block $key]} {
        lappend faults "$key not timed in the block"
    }
}
set figures "dsp0_valid late [format %.1f [dict get $view {dsp0_valid late}]] ps against [format %.1f [dict get $block {dsp0_valid late}]] ps"
if {[llength $faults]} {
    puts "FAIL view_ports_$corner: [llength $faults] of $compared figures off by more than 1% or 0.5 ps: [join [lrange $faults 0 4] {, }]; $figures"
    exit 1
}
puts [format "PASS view_ports_%s: %d figures within 1%% or 0.5 ps, worst %s %+.2f ps; %s" $corner $compared $worst_key $worst $figures]
