set block [ord::get_db_block]

proc sink_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
    }
    return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

# FLAT TREES
# The register port's clock has about 80 registers, nearly all behind two clock
# gates. The tree builder puts buffers above and below the gates, which makes the
# clock arrive 20 ps later than in the 850 MHz product. Such a clock gets one buffer
# at the centre of its sinks instead, and each gate drives its own registers.
foreach {port cell} $::env(CLOCK_FLAT_TREE) {
    set port_net [[$block findBTerm $port] getNet]
    set removed 0
    set nets [list $port_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load getInst] eq $inst} continue
                    $load disconnect
                    $load connect $net
                }
                $iterm disconnect
                [$inst findITerm Y] disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                lappend nets $net
            }
        }
    }
    set root_net [odb::dbNet_create $block "${port}_root"]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${port}_root_buffer"]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    $root setLocation {*}[sink_centre $root_net]
    $root setPlacementStatus PLACED
    utl::info FLW 986 "Clock $port: $removed tree buffers replaced by $cell at the centre of its sinks."
}

# CLOCK ROOT TRIM
# The chip balances its own tree to the 850 MHz product's clock arrival at the port
# registers. Where the grade's tree is shorter, buffers at the clock's root make up
# the difference.
foreach {port cells} $::env(CLOCK_ROOT_TRIM) {
    set index 0
    foreach cell [split $cells ,] {
        set net [[$block findBTerm $port] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name ${port}_trim_$index -net_name ${port}_trim_$index
        incr index
    }
}

source [file join [file dirname [file normalize [info script]]] cts.tcl]
