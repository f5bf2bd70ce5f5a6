set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chains are stitched again along the built tree. Each clock's flops are taken
# in the order of a depth-first walk of its tree, so that neighbours share a leaf
# buffer, and a chain crosses to another leaf only at the end of one, into the leaf
# nearest in the tree. Inside a leaf the flops go by place.
set core_chains 15
set cfg_chain 15

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# TREE BELOW A NET
# A node is a flop or the net behind a clock buffer or gate. A net's place is the
# mean place of its flops.
proc tree_children {net} {
    set flops {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match BUF* $master] && $pin eq "A"} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    list $flops $nets
}

proc net_place {net} {
    if {[dict exists $::net_places [$net getId]]} {
        return [dict get $::net_places [$net getId]]
    }
    lassign [tree_children $net] flops nets
    set x 0.0
    set y 0.0
    set count 0
    foreach flop $flops {
        lassign [center $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
        incr count
    }
    foreach child $nets {
        lassign [net_place $child] cx cy ccount
        set x [expr {$x + $cx * $ccount}]
        set y [expr {$y + $cy * $ccount}]
        incr count $ccount
    }
    if {$count} {
        set place [list [expr {$x / $count}] [expr {$y / $count}] $count]
    } else {
        set place [list 0 0 0]
    }
    dict set ::net_places [$net getId] $place
    return $place
}

# A path from a fixed start through the flops of one net is shortened by reversing
# stretches of it while that gains.
proc untangle {order start} {
    set points [list $start]
    foreach flop $order {
        lappend points [center $flop]
    }
    set count [llength $points]
    set gained 1
    while {$gained} {
        set gained 0
        for {set i 1} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set before [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
                set after [distance [lindex $points [expr {$i - 1}]] [lindex $points $j]]
                if {$j < $count - 1} {
                    set before [expr {$before + [distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
                    set after [expr {$after + [distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
                }
                if {$after < $before} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
                    set gained 1
                }
            }
        }
    }
    return $order
}

# Flops of a net come first, nearest first from where the walk stands, then the
# nets below it, nearest first by their mean place.
proc walk {net position} {
    lassign [tree_children $net] flops nets
    set order {}
    set start $position
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set d [distance $position [center [lindex $flops $index]]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        set position [center $flop]
    }
    if {[llength $order] > 2} {
        set order [untangle $order $start]
        set position [center [lindex $order end]]
    }
    set nets [lmap child $nets {
        if {![lindex [net_place $child] 2]} {
            continue
        }
        set child
    }]
    while {[llength $nets]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set d [distance $position [lrange [net_place [lindex $nets $index]] 0 1]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        set child [lindex $nets $best]
        set nets [lreplace $nets $best $best]
        lassign [walk $child $position] below position
        lappend order {*}$below
    }
    list $order $position
}

proc clock_order {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    set start [list [$box xMin] [$box yMin]]
    lindex [walk [$bterm getNet] $start] 0
}

# A chain must not end on the first stage of a synchronizer, so the nearest other
# flop is moved to the end.
proc end_off_synchronizer {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    utl::error FLW 975 "A chain holds only synchronizer first stages."
}

set ::net_places [dict create]
set core_flops [clock_order clk_core]
set cfg_flops [clock_order clk_cfg]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $cfg_flops] != $scan_flops
    || [llength [lsort -unique [concat $core_flops $cfg_flops]]] != $scan_flops} {
    utl::error FLW 976 "The walk of the trees found [llength $core_flops] + [llength $cfg_flops] flops of $scan_flops."
}

set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set chains($chain) [end_off_synchronizer [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}
set chains($cfg_chain) [end_off_synchronizer $cfg_flops]

# LINK LENGTH
# Each link is taken as the distance from the driving pin to the scan input.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc link_length {} {
    set length 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set scan_input [$inst findITerm SI]
        foreach iterm [[$scan_input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                incr length [distance [pin_center $iterm] [pin_center $scan_input]]
            }
        }
    }
    return $length
}

set length_before [link_length]

# STITCH
# The scan input ports keep their buffers. Cells that drove only the old links are
# taken out afterwards.
set old_drivers {}
foreach chain [lsort -integer [array names chains]] {
    set previous [$block findNet "scan_in_buffered_$chain"]
    if {$previous eq "NULL"} {
        utl::error FLW 977 "No net scan_in_buffered_$chain from the stitch in placement."
    }
    foreach flop $chains($chain) {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $previous} {
            lappend old_drivers $old
        }
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$out_buffer eq "NULL"} {
        utl::error FLW 978 "No scan_out_buffer_$chain from the stitch in placement."
    }
    set out_input [$out_buffer findITerm A]
    set old [$out_input getNet]
    if {$old ne $previous} {
        lappend old_drivers $old
    }
    $out_input disconnect
    $out_input connect $previous
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed 0
set nets [lsort -unique $old_drivers]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[has_loads $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend nets $input
    }
}

set length_after [link_length]
utl::info FLW 979 [format "Chains stitched along the trees, scan links %.0f um before and %.0f um after, %d link buffers removed." \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]

# CHAIN LIST
# One line a flop: chain, position from scan_in, instance name as in the netlist.
set list [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
foreach chain [lsort -integer [array names chains]] {
    set position 0
    foreach flop $chains($chain) {
        puts $list "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $list

set lengths [lmap chain [lsort -integer [array names chains]] {llength $chains($chain)}]
utl::info FLW 974 "Stitched [llength $lengths] chains of lengths $lengths along the trees."
