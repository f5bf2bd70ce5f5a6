set block [ord::get_db_block]

# A place just inside the core next to a port, for a buffer that drives from it
proc port_location {port} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

# FLAT TREES
# The register port's clock has about 80 registers, nearly all behind two clock
# gates. The tree builder puts buffers above and below the gates, which makes the
# clock arrive 20 ps later than in the 850 MHz product. Such a clock gets one strong
# buffer beside its port instead, and each gate drives its own registers.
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
    lassign [port_location $port] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    utl::info FLW 986 "Clock $port: $removed tree buffers replaced by $cell beside its port."
}

# GATE COPIES ON FLAT TREES
# A clock gate of a flat tree drives its registers without buffers. One that drives
# more than CLOCK_FLAT_GATE_SINKS of them is copied: each copy takes the clock, enable
# and test enable of the gate and an equal share of the registers, taken in order of
# their place from west to east, and stands at their centre. The registers keep their
# gate's enable, so the copies are the gate's logic.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
if {[info exists ::env(CLOCK_FLAT_GATE_SINKS)]} {
    set most $::env(CLOCK_FLAT_GATE_SINKS)
    foreach {port cell} $::env(CLOCK_FLAT_TREE) {
        set gates {}
        foreach iterm [[$block findNet ${port}_root] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $inst
            }
        }
        foreach gate $gates {
            set sinks [gate_sinks $gate]
            set count [llength $sinks]
            if {$count <= $most} {
                continue
            }
            set parts [expr {($count + $most - 1) / $most}]
            set placed {}
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] x y
                lappend placed [list $x $y $iterm]
            }
            set placed [lsort -integer -index 0 $placed]
            for {set part 1} {$part < $parts} {incr part} {
                set first [expr {$part * $count / $parts}]
                set last [expr {($part + 1) * $count / $parts - 1}]
                set name "[$gate getName]_copy_$part"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "${name}_gclk"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                set sum_x 0
                set sum_y 0
                foreach entry [lrange $placed $first $last] {
                    lassign $entry x y iterm
                    $iterm disconnect
                    $iterm connect $net
                    incr sum_x $x
                    incr sum_y $y
                }
                set share [expr {$last - $first + 1}]
                $copy setLocation [expr {$sum_x / $share}] [expr {$sum_y / $share}]
                $copy setPlacementStatus PLACED
            }
            set sum_x 0
            set sum_y 0
            set share [expr {$count / $parts}]
            foreach entry [lrange $placed 0 [expr {$share - 1}]] {
                lassign $entry x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / $share}] [expr {$sum_y / $share}]
            utl::info FLW 990 "Clock $port: gate [$gate getName] with $count registers copied into $parts gates."
        }
    }
}

# CLOCK ROOT CELL
# The tree's first buffer of a clock listed in CLOCK_ROOT_CELL takes the cell named
# there, which moves the whole tree's arrival by a few ps. Its fast-corner share is
# larger than that of a trim buffer, which a tree early at FF needs.
if {[info exists ::env(CLOCK_ROOT_CELL)]} {
    foreach {port cell} $::env(CLOCK_ROOT_CELL) {
        set roots {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            lappend roots [$iterm getInst]
        }
        if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
            utl::error FLW 988 "The clock $port does not drive one tree buffer."
        }
        set root [lindex $roots 0]
        utl::info FLW 989 "Clock $port: first tree buffer [$root getName] resized from [[$root getMaster] getName] to $cell."
        $root swapMaster [[ord::get_db] findMaster $cell]
    }
}

# CLOCK ROOT PLACE
# The tree's first buffer of a clock listed in CLOCK_ROOT_PLACE moves: "port" puts it
# just inside the core beside the port, so the chip's clock driver sees the buffer's
# pin and no long wire; "below" puts it in line with the port, where the tree put it
# in the other direction, so the port's wire runs straight.
if {[info exists ::env(CLOCK_ROOT_PLACE)]} {
    foreach {port where} $::env(CLOCK_ROOT_PLACE) {
        set roots {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            lappend roots [$iterm getInst]
        }
        if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
            utl::error FLW 991 "The clock $port does not drive one tree buffer."
        }
        set root [lindex $roots 0]
        lassign [port_location $port] port_x port_y
        lassign [$root getLocation] x y
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set vertical [expr {[$box yMin] <= [[$block getCoreArea] yMin] || [$box yMax] >= [[$block getCoreArea] yMax]}]
        switch -- $where {
            port {
                set x $port_x
                set y $port_y
            }
            below {
                if {$vertical} {
                    set x $port_x
                } else {
                    set y $port_y
                }
            }
            default {
                utl::error FLW 992 "CLOCK_ROOT_PLACE: $where is neither port nor below."
            }
        }
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        utl::info FLW 993 "Clock $port: first tree buffer [$root getName] placed at ($x, $y), $where."
    }
}

# CLOCK ROOT TRIM
# The chip balances its own tree to the 850 MHz product's clock arrival at the port
# registers. Where the grade's tree is shorter, buffers at the clock's root make up
# the difference.
# Each buffer goes in just ahead of the tree's first buffer and stands beside it, so
# the port's long wire keeps its driver.
foreach {port cells} $::env(CLOCK_ROOT_TRIM) {
    set index 0
    foreach cell [split $cells ,] {
        set net [[$block findBTerm $port] getNet]
        set first ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set first [$iterm getInst]
            }
        }
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name ${port}_trim_$index -net_name ${port}_trim_$index
        set trim ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set trim [$iterm getInst]
        }
        if {$trim eq "" || ![string match ${port}_trim_* [$trim getName]]} {
            utl::error FLW 987 "No trim buffer stands on the net of $port."
        }
        $trim setLocation {*}[$first getLocation]
        $trim setPlacementStatus PLACED
        incr index
    }
}

source [file join [file dirname [file normalize [info script]]] cts.tcl]
