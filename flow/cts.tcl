set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE
# Buffers of the tree that drive register clock pins, reached from a net through
# buffers alone, so never behind a clock gate.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                incr registers
            }
        }
        if {$registers && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow [get_pins $pin]}
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::error FLW 984 "No rising clock edge reaches $pin."
    }
    return $late
}

# SRAM CLOCKS
# Each macro gets a strong buffer of its own beside its clock pins. The buffer is
# hung on the net, on the way from the root to the nearest leaf buffer, at which
# the macro's edge comes closest to that of the leaf's registers at the slow corner.
set ::sram_clock_advance [dict create {*}$::env(SRAM_CLOCK_ADVANCE)]
# A macro whose name ends in the first suffix of a pair in SRAM_CLOCK_SIBLINGS shares
# the buffer of its sibling with the second suffix. Its pins can face a channel
# without rows, where a buffer of its own would be legalized far away. A shared
# buffer drives two clock pins, so it is the stronger SRAM_CLOCK_SIBLING_BUFFER.
# SRAM_CLOCK_BUFFER replaces the BUFx12f of a macro of its own.
set siblings {}
set single_buffer BUFx12f_ASAP7_75t_R
if {[info exists ::env(SRAM_CLOCK_BUFFER)]} {
    set single_buffer $::env(SRAM_CLOCK_BUFFER)
}
set sibling_buffer $single_buffer
if {[info exists ::env(SRAM_CLOCK_SIBLINGS)]} {
    set siblings $::env(SRAM_CLOCK_SIBLINGS)
    set sibling_buffer $::env(SRAM_CLOCK_SIBLING_BUFFER)
}
set pins_by_macro [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set owner $inst_name
    foreach {follower leader} $siblings {
        if {[string match *$follower $inst_name]} {
            set owner [string range $inst_name 0 end-[string length $follower]]$leader
        }
    }
    dict lappend pins_by_macro $owner [list $pin_name $net_name $inst_name]
}
estimate_parasitics -placement
set index 0
dict for {inst_name pins} $pins_by_macro {
    set macro [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set leaves [leaf_buffers [$block findNet $net_name]]
    if {![llength $leaves]} {
        utl::error FLW 981 "The tree of $net_name has no leaf buffer for macro $inst_name."
    }
    lassign [center [[$macro findITerm [lindex $pins 0 0]] getBBox]] pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    foreach iterm [[[$nearest findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set register_pin "[[$iterm getInst] getName]/CLK"
            break
        }
    }
    set target [late_arrival $register_pin]

    set candidates {}
    set net [[$nearest findITerm A] getNet]
    while {$net ne "NULL"} {
        lappend candidates $net
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
    }

    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    set buffer_cell $single_buffer
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 2}]]] > 1} {
        set buffer_cell $sibling_buffer
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "sram_clock_buffer_$index"]
    [$buffer findITerm Y] connect $clock_net
    foreach pin $pins {
        [[$block findInst [lindex $pin 2]] findITerm [lindex $pin 0]] connect $clock_net
    }

    # The pins face the logic, so the buffer goes just outside the macro's halo on that side.
    set macro_box [$macro getBBox]
    set reach [expr {round(3.0 * $dbu)}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $reach}]
    } else {
        set x [expr {[$macro_box xMax] + $reach}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    # A memory listed with an advance is clocked that much before its registers.
    set advance 0.0
    if {[dict exists $::sram_clock_advance [[$macro getMaster] getName]]} {
        set advance [dict get $::sram_clock_advance [[$macro getMaster] getName]]
    }
    set chosen ""
    set gaps {}
    set macro_pin "$inst_name/[lindex $pins 0 0]"
    foreach candidate $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        set gap [expr {[late_arrival $macro_pin] - $target}]
        lappend gaps [format "%s %.1f" [$candidate getName] $gap]
        if {$chosen eq "" || abs($gap + $advance) < abs($chosen_gap + $advance)} {
            set chosen $candidate
            set chosen_gap $gap
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    utl::info FLW 982 [format "Macro %s hangs on %s, %.1f ps from the registers of %s (%s)." \
        $inst_name [$chosen getName] $chosen_gap [$nearest getName] [join $gaps ", "]]
    incr index
}

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock of a few registers on its port net. A buffer
# at the port gives it a tree of one cell.
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]]} {
            incr bare
        }
    }
    if {$bare} {
        utl::warn FLW 983 "Clock $port reaches $bare sinks without a tree; buffered at its port."
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name ${port}_root -net_name ${port}_root
    }
}

# SCAN CHAINS ALONG THE TREE
source $::env(SCAN_RESTITCH_TCL)

# CONSTRAINTS AGAINST THE TREE
# Port delays count from the mean clock arrival at the registers, which the
# constraints find once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan shift is repaired along with the function: with scan_en free the chains get
# their hold repair. Sign-off holds scan_en by mode.
unset_case_analysis [get_ports scan_en]

# HOLD ENDS BEFORE REPAIR
# Ends under the hold margin, by kind, at the fast corner
set census [dict create "scan link" {} "SRAM input" {} "function path" {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend pins [list "SRAM input" "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    } elseif {[string match SDFH* [$master getName]]} {
        set pins [list [list "scan link" "[$inst getName]/SI"] [list "function path" "[$inst getName]/D"] \
            [list "function path" "[$inst getName]/SE"]]
    } else {
        continue
    }
    foreach entry $pins {
        lassign $entry kind name
        set slack [get_property [get_pins $name] slack_min]
        if {$slack ne "" && $slack < $::env(HOLD_SLACK_MARGIN)} {
            dict lappend census $kind [list $slack $name]
        }
    }
}
dict for {kind ends} $census {
    set worst [lrange [lsort -real -index 0 $ends] 0 2]
    utl::info FLW 985 [format "Before repair, %d %s ends under the hold margin, worst %s." \
        [llength $ends] $kind [join [lmap end $worst {format "%.1f ps at %s" {*}$end}] ", "]]
}

# REPAIR
# From the tree on, setup is repaired to the closure margin.
set ::env(SETUP_SLACK_MARGIN) $::env(CLOSURE_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing_helper {*}$::env(REPAIR_HOLD_ARGS)
detailed_placement
check_placement -verbose
