# EXPECTED GROUPS
# Groups 0 to 9 stand beside their unit and the other 64 on the grid of the core.
set group_count 74
set contents {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    inv   INVx1_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   1
    ao22  AO22x1_ASAP7_75t_R  1
}
set kinds [lmap {kind master_name count} $contents {set kind}]
set tie_master TIELOx1_ASAP7_75t_R
set anchors {
    0 g_bank[0].u_bank.u_match
    1 g_bank[0].u_bank.u_assembler
    2 g_bank[1].u_bank.u_match
    3 g_bank[1].u_bank.u_assembler
    4 g_bank[2].u_bank.u_match
    5 g_bank[2].u_bank.u_assembler
    6 g_bank[3].u_bank.u_match
    7 g_bank[3].u_bank.u_assembler
    8 u_allocator
    9 u_crossbar
}
# The header macros and their halos make the spine 21 um wide there, so a group
# whose unit is centred on them stands up to 12 um from that centre.
set anchor_limit_um 15.0

proc fail {reason} {
    puts "FAIL spare_cells: $reason"
    exit 1
}

if {![file isfile $::env(CHECK_DEF)]} {
    fail "cannot run: no file $::env(CHECK_DEF)"
}
if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} detail]} {
    fail "cannot run: $detail"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES IN USE
# A metal-only change lists the spares that it uses as gates of its patch table.
# Each of them must have left its tie net and drive a net, and every other spare
# must still be tied and open.
set used {}
if {[info exists ::env(CHECK_SPARE_PATCH)] && $::env(CHECK_SPARE_PATCH) ne ""} {
    if {![file isfile $::env(CHECK_SPARE_PATCH)]} {
        fail "cannot run: no file $::env(CHECK_SPARE_PATCH)"
    }
    set table [open $::env(CHECK_SPARE_PATCH)]
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "gate"} {
            lappend used [lindex $fields 1]
        }
    }
    close $table
    if {![llength $used]} {
        fail "cannot run: no gate in $::env(CHECK_SPARE_PATCH)"
    }
}
set used_found {}
set used_in {}

# SPARES BY GROUP
set problems {}
set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^spare_g([0-9]{2})_tie$} $name -> group]} {
        lappend members([scan $group %d]) tie $inst
    } elseif {[regexp {^spare_g([0-9]{2})_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
        lappend members([scan $group %d]) $kind $inst
    } else {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    lappend problems "[llength $unknown] spare instances of no group, such as [lindex $unknown 0]"
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc unit_centre {unit} {
    global block
    set insts {}
    foreach inst [$block getInsts] {
        if {[string first "$unit." [string map {\\ {}} [$inst getName]]] == 0} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        return {}
    }
    return [centre $insts]
}

# An output counts as driving something once its net reaches any other pin or port.
proc drives {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

foreach group [array names members] {
    if {$group >= $group_count} {
        lappend problems [format "spare_g%02d is not an expected group" $group]
    }
}

for {set group 0} {$group < $group_count} {incr group} {
    set prefix [format "spare_g%02d" $group]
    if {![info exists members($group)]} {
        puts "$prefix missing"
        lappend problems "$prefix missing"
        continue
    }
    set found {}
    foreach {kind inst} $members($group) {
        dict lappend found $kind $inst
    }
    set wrong {}

    # Tie cell and its net
    set tie_net "NULL"
    set ties [expr {[dict exists $found tie] ? [dict get $found tie] : {}}]
    if {[llength $ties] != 1} {
        lappend wrong "[llength $ties] tie cells"
    } else {
        set tie [lindex $ties 0]
        if {[[$tie getMaster] getName] ne $tie_master} {
            lappend wrong "tie cell is a [[$tie getMaster] getName]"
        }
        if {![$tie isPlaced]} {
            lappend wrong "tie cell unplaced"
        }
        set tie_net [[$tie findITerm L] getNet]
        if {$tie_net eq "NULL" || [$tie_net getName] ne "${prefix}_low"} {
            lappend wrong "tie cell not on net ${prefix}_low"
            set tie_net "NULL"
        }
    }

    # Gates
    set gates 0
    set tied_inputs 0
    foreach {kind master_name count} $contents {
        set insts [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
        if {[llength $insts] != $count} {
            lappend wrong "[llength $insts] of $count $kind"
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne $master_name} {
                lappend wrong "[$inst getName] is a [[$inst getMaster] getName]"
            }
            if {![$inst isPlaced]} {
                lappend wrong "[$inst getName] unplaced"
            }
            if {[$inst getName] in $used} {
                lappend used_found [$inst getName]
                dict incr used_in $group
                foreach iterm [$inst getITerms] {
                    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                    if {[$iterm isOutputSignal] && ![drives $iterm]} {
                        lappend wrong "$pin is used and drives nothing"
                    } elseif {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq $tie_net)} {
                        lappend wrong "$pin is used and still tied"
                    }
                }
                incr gates
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [drives $iterm]} {
                    lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                } elseif {[$iterm isInputSignal]} {
                    if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
                        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] not on ${prefix}_low"
                    } else {
                        incr tied_inputs
                    }
                }
            }
            incr gates
        }
    }
    foreach kind [dict keys $found] {
        if {$kind ne "tie" && $kind ni $kinds} {
            lappend wrong "unexpected [llength [dict get $found $kind]] $kind"
        }
    }

    # Other loads on the tie net
    if {$tie_net ne "NULL"} {
        set others [expr {[llength [$tie_net getITerms]] - 1 - $tied_inputs + [llength [$tie_net getBTerms]]}]
        if {$others} {
            lappend wrong "${prefix}_low also reaches $others pins or ports outside the group"
        }
    }

    # Place
    lassign [centre [concat {*}[dict values $found]]] x y
    set place [format "at %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    if {[dict exists $anchors $group]} {
        set unit [dict get $anchors $group]
        set unit_place [unit_centre $unit]
        if {![llength $unit_place]} {
            lappend wrong "no cells of $unit"
        } else {
            lassign $unit_place unit_x unit_y
            set distance [expr {hypot($x - $unit_x, $y - $unit_y) / $dbu}]
            append place [format ", %.1f um from the centre of %s" $distance $unit]
            if {$distance > $anchor_limit_um} {
                lappend wrong [format "%.1f um from %s (limit %.0f um)" $distance $unit $anchor_limit_um]
            }
        }
    }

    set in_use [expr {[dict exists $used_in $group] ? [dict get $used_in $group] : 0}]
    puts [format "%s %2d gates, %2d in use, %2d inputs tied, %s" $prefix $gates $in_use $tied_inputs $place]
    if {[llength $wrong]} {
        puts "  [join $wrong {, }]"
        lappend problems "$prefix: [join $wrong {, }]"
    }
}

# VERDICT
foreach name $used {
    if {$name ni $used_found} {
        lappend problems "$name of the patch table is not a spare gate"
    }
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL spare_cells: $problem"
    }
    exit 1
}
set per_group 0
foreach {kind master_name count} $contents {
    incr per_group $count
}
if {[llength $used]} {
    puts "PASS spare_cells: $group_count groups of $per_group gates and a tie cell, [llength $used] gates of [dict size $used_in] groups in use as the patch lists, the rest tied low and open"
} else {
    puts "PASS spare_cells: $group_count groups of $per_group gates and a tie cell, inputs tied low, outputs open"
}
