foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
# Release 1.1's outline, spine and pin sides, derivative W's strip, macro row and pin
# edges, or derivative M's split operand memories in release 1.1's outline and pins
set targets release
if {[dict exists $settings FLOORPLAN_TARGETS]} {
    set targets [dict get $settings FLOORPLAN_TARGETS]
}
if {$targets ni {release wide mem}} {
    puts "FAIL floorplan_targets: no targets named $targets"
    exit 1
}

set failures 0
proc check {name body} {
    global failures
    if {[catch {uplevel 1 $body} detail]} {
        puts "FAIL $name: cannot run: $detail"
        incr failures
    } elseif {[lindex $detail 0] eq "ok"} {
        puts "PASS $name: [lindex $detail 1]"
    } else {
        puts "FAIL $name: [lindex $detail 1]"
        incr failures
    }
}

# OUTLINE
check utilization {
    set counts [open $::env(CHECK_SYNTH_COUNTS)]
    set text [read $counts]
    close $counts
    if {![regexp {cell_area_um2 ([0-9.]+)} $text -> cell_area]} {
        error "no cell area in $::env(CHECK_SYNTH_COUNTS)"
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    list [expr {abs($share - 48.0) <= 1.0 ? "ok" : "miss"}] \
        [format "%.1f%% of the core at the floorplan (target 48%%)" $share]
}

if {$targets eq "release"} {
check aspect {
    set ratio [expr {double([$core dy]) / [$core dx]}]
    list [expr {abs($ratio - 1.3) <= 0.01 ? "ok" : "miss"}] [format "core height over width %.3f (target 1.3)" $ratio]
}
} else {
# W's strip: 214.110 by 99.090 um, 1.08 um margins, 359 rows of 3,925 sites.
# M keeps release 1.1's outline: 127.980 by 165.780 um, 1.08 um margins, 606 rows of
# 2,330 sites.
if {$targets eq "wide"} {
    lassign {214.110 99.090 359 3925} die_width die_height row_count site_count
} else {
    lassign {127.980 165.780 606 2330} die_width die_height row_count site_count
}
check outline {
    set wrong {}
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        lappend wrong [format "die %.3f x %.3f um" $width $height]
    }
    foreach edge {xMin yMin} {
        if {abs([um [expr {[$core $edge] - [$die $edge]}]] - 1.08) > 0.0005} {
            lappend wrong "core margin at $edge is [um [expr {[$core $edge] - [$die $edge]}]] um"
        }
    }
    foreach edge {xMax yMax} {
        if {abs([um [expr {[$die $edge] - [$core $edge]}]] - 1.08) > 0.0005} {
            lappend wrong "core margin at $edge is [um [expr {[$die $edge] - [$core $edge]}]] um"
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set sites [expr {[$core dx] / [$site getWidth]}]
    set rows [expr {[$core dy] / [$site getHeight]}]
    if {$sites != $site_count || $rows != $row_count} {
        lappend wrong "core of $rows rows and $sites sites"
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "die %.3f x %.3f um (%.1f um2, aspect %.2f), core of $rows rows and $sites sites" $width $height [expr {$width * $height}] [expr {$width / $height}]]}]
}
}

# MACROS
# M's operand memory of each bank is two halves, an outer and an inner one, which
# mem_plan.tcl maps to the low and high halves of the RTL.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
if {$targets eq "mem"} {
    source [file join $flow_dir mem_plan.tcl]
    dict for {kind half} $mem_plan::half_of_kind {
        set kind_of_half($half) $kind
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {$targets ne "mem"} {
        if {[regexp {g_bank\W*([0-3])\W.*u_(header|operand)_ram} [$inst getName] -> bank kind]} {
            set macro($bank,$kind) $inst
        }
    } elseif {[regexp {g_bank\W*([0-3])\W.*u_operand_ram\W+u_macro_(lo|hi)$} [$inst getName] -> bank half]} {
        set macro($bank,$kind_of_half($half)) $inst
    } elseif {[regexp {g_bank\W*([0-3])\W.*u_header_ram\W} [$inst getName] -> bank]} {
        set macro($bank,header) $inst
    }
}
set macro_count [expr {$targets eq "mem" ? 12 : 8}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]

check macros {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    set found [llength [array names macro]]
    list [expr {$count == $macro_count && $found == $macro_count ? "ok" : "miss"}] \
        "$found of $macro_count bank macros found, $count macros in all"
}

proc master_size {inst} {
    return [list [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]]]
}

if {$targets eq "release"} {
check macro_orientation {
    set wrong {}
    foreach bank {0 1 2 3} orientation {R0 MY R0 MY} {
        foreach kind {operand header} {
            if {[$macro($bank,$kind) getOrient] ne $orientation} {
                lappend wrong "bank $bank $kind [$macro($bank,$kind) getOrient]"
            }
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "west banks 0 and 2 in R0, east banks 1 and 3 in MY"}]
}

check macro_position {
    set wrong {}
    set slack [expr {round(0.5 * $dbu)}]
    set spine [$core xMax]
    foreach bank {1 3} {
        foreach kind {operand header} {
            set spine [expr {min($spine, [[$macro($bank,$kind) getBBox] xMin])}]
        }
    }
    if {abs($spine - $center_x) > $slack} {
        lappend wrong [format "the spine stands %.2f um off the core center" [um [expr {$spine - $center_x}]]]
    }
    foreach bank {0 1 2 3} side {west east west east} north {1 1 0 0} {
        set operand [$macro($bank,operand) getBBox]
        set header [$macro($bank,header) getBBox]
        foreach box [list $operand $header] kind {operand header} {
            if {$side eq "west" && ([$box xMax] > $spine || $spine - [$box xMax] > $slack)} {
                lappend wrong "bank $bank $kind is not against the spine from the west"
            }
            if {$side eq "east" && [$box xMin] - $spine > $slack} {
                lappend wrong "bank $bank $kind is not against the spine from the east"
            }
        }
        if {$north} {
            if {[$core yMax] - [$operand yMax] > $slack} {
                lappend wrong "bank $bank operand is not flush with the north core edge"
            }
            if {[$operand yMin] - [$header yMax] > $slack || [$header yMax] > [$operand yMin]} {
                lappend wrong "bank $bank header is not stacked under its operand macro"
            }
        } else {
            if {[$operand yMin] - [$core yMin] > $slack} {
                lappend wrong "bank $bank operand is not flush with the south core edge"
            }
            if {[$header yMin] - [$operand yMax] > $slack || [$header yMin] < [$operand yMax]} {
                lappend wrong "bank $bank header is not stacked over its operand macro"
            }
        }
    }
    set channel [um [expr {[[$macro(0,header) getBBox] yMin] - [[$macro(2,header) getBBox] yMax]}]]
    if {$channel < 10.0} {
        lappend wrong [format "the channel between the pairs is only %.1f um" $channel]
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "two back-to-back pairs on the center line, on the core edges, %.1f um channel between them" $channel]}]
}

} elseif {$targets eq "wide"} {
# W's macro row: the places of the floorplan table, flush with the north core edge,
# banks 0 to 3 from west to east, headers in MY west of their operand macros in R0.
source [file join $flow_dir wide_plan.tcl]

check macro_orientation {
    set wrong {}
    foreach bank {0 1 2 3} {
        foreach kind {operand header} orientation {R0 MY} {
            if {[$macro($bank,$kind) getOrient] ne $orientation} {
                lappend wrong "bank $bank $kind [$macro($bank,$kind) getOrient]"
            }
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "header macros in MY (pins east), operand macros in R0 (pins west)"}]
}

check macro_row {
    set wrong {}
    set slack [expr {round(0.5 * $dbu)}]
    set places [wide_plan::macro_places [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
        [master_size $macro(0,header)] [master_size $macro(0,operand)]]
    foreach bank {0 1 2 3} {
        foreach kind {header operand} {
            set box [$macro($bank,$kind) getBBox]
            lassign [dict get $places $bank,$kind] x y
            set dx [expr {[$box xMin] - round($x * $dbu)}]
            set dy [expr {[$box yMin] - round($y * $dbu)}]
            if {abs($dx) > $slack || abs($dy) > $slack} {
                lappend wrong [format "bank %d %s is %.2f um off its place in the row" $bank $kind \
                    [um [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]]]
            }
            if {[$core yMax] - [$box yMax] > $slack} {
                lappend wrong "bank $bank $kind is not flush with the north core edge"
            }
        }
    }
    set west_end [um [expr {[[$macro(1,operand) getBBox] xMax]}]]
    set east_start [um [expr {[[$macro(2,header) getBBox] xMin]}]]
    set gap [expr {$east_start - $west_end}]
    set channels {}
    foreach bank {0 1 2 3} {
        lappend channels [format %.1f [um [expr {[[$macro($bank,operand) getBBox] xMin] - [[$macro($bank,header) getBBox] xMax]}]]]
    }
    set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
    if {abs(($west_end + $east_start) / 2 - $centre) > 0.5} {
        lappend wrong [format "the gap stands %.2f um off the core centre" [expr {($west_end + $east_start) / 2 - $centre}]]
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "eight macros at their places along the north edge, %.1f um centre gap, channels %s um" $gap [join $channels ", "]]}]
}

} else {
# M's macros: the places and orientations of its floorplan table, each operand half
# a 256x32 macro, and the pin channel between the inner halves of each pair kept at
# its width and free of cells.
proc macro_label {key} {
    lassign [split $key ,] bank kind
    return [expr {$kind eq "header" ? "bank $bank header" : "bank $bank $kind half"}]
}

check macro_places {
    set wrong {}
    set slack [expr {round(0.5 * $dbu)}]
    set places [mem_plan::macro_places [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
        [dict create header [master_size $macro(0,header)] half [master_size $macro(0,inner)]]]
    foreach bank {0 1 2 3} {
        foreach kind {outer inner header} {
            if {![info exists macro($bank,$kind)]} {
                lappend wrong "[macro_label $bank,$kind] missing"
                continue
            }
            set inst $macro($bank,$kind)
            set box [$inst getBBox]
            lassign [dict get $places $bank,$kind] x y orientation
            set dx [expr {[$box xMin] - round($x * $dbu)}]
            set dy [expr {[$box yMin] - round($y * $dbu)}]
            if {abs($dx) > $slack || abs($dy) > $slack} {
                lappend wrong [format "%s is %.2f um off its place" [macro_label $bank,$kind] \
                    [um [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]]]
            }
            if {[$inst getOrient] ne $orientation} {
                lappend wrong "[macro_label $bank,$kind] is [$inst getOrient], not $orientation"
            }
            if {$kind ne "header" && [[$inst getMaster] getName] ne "fakeram7_256x32"} {
                lappend wrong "[macro_label $bank,$kind] is a [[$inst getMaster] getName]"
            }
        }
    }
    set spine_west [um [[$macro(0,outer) getBBox] xMin]]
    set spine_east [um [[$macro(1,outer) getBBox] xMax]]
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] \
            : [format "12 macros at their places and orientations, operand halves along the north and south core edges from %.3f to %.3f um, header macros back to back on the centre line" $spine_west $spine_east]}]
}

check pin_channel {
    set wrong {}
    set least [mem_plan::channel_width]
    set channels {}
    set widths {}
    foreach west {0 2} east {1 3} {
        set west_box [$macro($west,inner) getBBox]
        set east_box [$macro($east,inner) getBBox]
        set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        lappend widths [format %.3f $width]
        if {$width < $least} {
            lappend wrong [format "the channel of banks %d and %d is %.3f um wide, under %.3f um" $west $east $width $least]
        }
        lappend channels [list "banks $west and $east" [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
    }

    # Cells in either channel
    foreach channel $channels {
        set cells($channel) {}
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel pair x_min y_min x_max y_max
            if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
                lappend cells($channel) [$inst getName]
            }
        }
    }
    # Well taps are let stand. The rows that the macro halos leave in the channel end in
    # fixed endcaps, which have no signal pins and take none of the channel's tracks.
    set tap_counts {}
    foreach channel $channels {
        set taps 0
        set others {}
        foreach name $cells($channel) {
            if {[[[$block findInst $name] getMaster] getType] eq "CORE_WELLTAP"} {
                incr taps
            } else {
                lappend others $name
            }
        }
        lappend tap_counts $taps
        if {[llength $others]} {
            lappend wrong "[llength $others] cells in the channel of [lindex $channel 0], first [lindex $others 0]"
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] \
            : [format "channels of banks 0 and 1 and of banks 2 and 3 %s um wide (at least %.3f um), no cell in either beside %s well taps" \
                [join $widths " and "] $least [join $tap_counts " and "]]}]
}

}

check macro_legality {
    set wrong {}
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set track_y [dict create]
    set layer [[ord::get_db_tech] findLayer M4]
    foreach y [[$block findTrackGrid $layer] getGridY] {
        dict set track_y $y 1
    }
    set names [lsort [array names macro]]
    foreach key $names {
        set inst $macro($key)
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend wrong "[$inst getName] off the manufacturing grid"
        }
        foreach other $names {
            if {$other eq $key} {
                continue
            }
            set other_box [$macro($other) getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend wrong "[$inst getName] overlaps [$macro($other) getName]"
            }
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            if {![dict exists $track_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
                incr off_track
            }
        }
        if {$off_track} {
            lappend wrong "[$inst getName] has $off_track pins off the M4 tracks"
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join [lsort -unique $wrong] ", "] : "inside the core, on the grid, apart, pins on track"}]
}

check keep_outs {
    set wrong {}
    foreach key [array names macro] {
        set box [$macro($key) getBBox]
        set x_min [expr {[$box xMin] - $halo_x}]
        set y_min [expr {[$box yMin] - $halo_y}]
        set x_max [expr {[$box xMax] + $halo_x}]
        set y_max [expr {[$box yMax] + $halo_y}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $x_max && $x_min < [$row_box xMax]
                && [$row_box yMin] < $y_max && $y_min < [$row_box yMax]} {
                lappend wrong "row [$row getName] enters the keep-out of [$macro($key) getName]"
            }
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] rows, first [lindex $wrong 0]" \
            : [format "no rows within %.2f x %.2f um of any macro" [um $halo_x] [um $halo_y]]}]
}

# PINS
proc pin_place {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set bpin [lindex [$term getBPins] 0]
    if {$bpin eq ""} {
        return {}
    }
    set box [lindex [$bpin getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
}

proc edge_of {x y} {
    global die dbu
    set reach [expr {0.5 * $dbu}]
    if {$x <= [$die xMin] + $reach} { return west }
    if {$x >= [$die xMax] - $reach} { return east }
    if {$y <= [$die yMin] + $reach} { return south }
    if {$y >= [$die yMax] - $reach} { return north }
    return inside
}

proc ports_matching {pattern} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] eq "SIGNAL" && [string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return $names
}

proc pin_side_misses {names edge layers} {
    set wrong {}
    foreach name $names {
        set place [pin_place $name]
        if {![llength $place]} {
            lappend wrong "$name unplaced"
            continue
        }
        lassign $place x y layer
        if {[edge_of $x $y] ne $edge || $layer ni $layers} {
            lappend wrong "$name on the [edge_of $x $y] edge on $layer"
        }
    }
    return $wrong
}

# Release 1.1's pin sides, which M keeps
if {$targets in {release mem}} {
check message_pins {
    set wrong {}
    set ports(0) [ports_matching msg0_*]
    set ports(1) [ports_matching msg1_*]
    foreach port {0 1} {
        lappend wrong {*}[pin_side_misses $ports($port) west {M4 M6}]
    }
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set band [expr {0.15 * [$core dy]}]
    set lowest_0 [$die yMax]
    set highest_1 [$die yMin]
    foreach port {0 1} {
        foreach name $ports($port) {
            set y [lindex [pin_place $name] 1]
            if {abs($y - $center_y) > $band} {
                lappend wrong "$name is far from the west center"
            }
            if {$port == 0} {
                set lowest_0 [expr {min($lowest_0, $y)}]
            } else {
                set highest_1 [expr {max($highest_1, $y)}]
            }
        }
    }
    if {$lowest_0 <= $highest_1} {
        lappend wrong "port 0 is not above port 1"
    }
    set count [expr {[llength $ports(0)] + [llength $ports(1)]}]
    list [expr {[llength $wrong] || $count != 170 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : "$count pins at the west center on M4 and M6, port 0 above port 1"}]
}

check dispatch_pins {
    set wrong {}
    set eighth [expr {double([$core dy]) / 8}]
    set count 0
    for {set port 0} {$port < 8} {incr port} {
        set names [concat [ports_matching dsp${port}_*] [list core_credit\[$port\]]]
        incr count [llength $names]
        lappend wrong {*}[pin_side_misses $names east {M4 M6}]
        set top [expr {[$core yMax] - $port * $eighth}]
        set bottom [expr {$top - $eighth}]
        foreach name $names {
            set y [lindex [pin_place $name] 1]
            if {$y > $top || $y < $bottom} {
                lappend wrong "$name lies outside the eighth of core $port"
            }
        }
    }
    list [expr {[llength $wrong] || $count != 1368 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : "$count pins on the east edge on M4 and M6, each port and its credit in its own eighth, core 0 north"}]
}

check north_pins {
    set names [concat [ports_matching cfg_*] [ports_matching clk_*] [ports_matching rst_*]]
    set wrong [pin_side_misses $names north {M5}]
    list [expr {[llength $wrong] || [llength $names] != 77 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : "[llength $names] register port, clock and reset pins on the north edge on M5"}]
}

check scan_pins {
    set names [ports_matching scan_*]
    set wrong [pin_side_misses $names south {M5}]
    list [expr {[llength $wrong] || [llength $names] != 33 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : "[llength $names] scan pins on the south edge on M5"}]
}

} else {
# W's pin edges: messages, the core clock and reset at the north centre on M5, port 0
# west of port 1; each dispatch port and its credit bit in its own eighth of the south
# edge on M5, port 0 at the west end; the register port north of scan on the west edge
# on M4 and M6; none on the east edge.
check north_pins {
    set wrong {}
    set group_names(0) [ports_matching msg0_*]
    set group_names(1) [ports_matching msg1_*]
    set group_names(clock) [list clk_core rst_core_n]
    set all [concat $group_names(0) $group_names(1) $group_names(clock)]
    lappend wrong {*}[pin_side_misses $all north {M5}]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach group {0 clock 1} {
        set low($group) [$die xMax]
        set high($group) [$die xMin]
        foreach name $group_names($group) {
            set x [lindex [pin_place $name] 0]
            if {abs($x - $centre_x) > 20 * $dbu} {
                lappend wrong "$name is over 20 um from the north centre"
            }
            set low($group) [expr {min($low($group), $x)}]
            set high($group) [expr {max($high($group), $x)}]
        }
    }
    if {$high(0) >= $low(clock) || $high(clock) >= $low(1)} {
        lappend wrong "the north pins are not port 0, clock and reset, port 1 from west to east"
    }
    list [expr {[llength $wrong] || [llength $all] != 172 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : [format "%d pins at the north centre on M5 (%.1f to %.1f um), port 0 west of the clock and reset, port 1 east" \
                [llength $all] [um $low(0)] [um $high(1)]]}]
}

check dispatch_pins {
    set wrong {}
    set eighth [expr {double([$die dx]) / 8}]
    set count 0
    for {set port 0} {$port < 8} {incr port} {
        set names [concat [ports_matching dsp${port}_*] [list core_credit\[$port\]]]
        incr count [llength $names]
        lappend wrong {*}[pin_side_misses $names south {M5}]
        set west [expr {[$die xMin] + $port * $eighth}]
        set east [expr {$west + $eighth}]
        foreach name $names {
            set x [lindex [pin_place $name] 0]
            if {$x < $west || $x > $east} {
                lappend wrong "$name lies outside the eighth of core $port"
            }
        }
    }
    list [expr {[llength $wrong] || $count != 1368 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : [format "%d pins on the south edge on M5, each port and its credit in its own eighth (%.2f um), core 0 west" $count [um $eighth]]}]
}

check west_pins {
    set register [concat [ports_matching cfg_*] [list clk_cfg rst_cfg_n]]
    set scan [ports_matching scan_*]
    set wrong [pin_side_misses [concat $register $scan] west {M4 M6}]
    set lowest [$die yMax]
    foreach name $register {
        set lowest [expr {min($lowest, [lindex [pin_place $name] 1])}]
    }
    set highest [$die yMin]
    foreach name $scan {
        set highest [expr {max($highest, [lindex [pin_place $name] 1])}]
    }
    if {$highest >= $lowest} {
        lappend wrong "the register port is not north of scan"
    }
    set count [expr {[llength $register] + [llength $scan]}]
    list [expr {[llength $wrong] || [llength $register] != 75 || [llength $scan] != 33 ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses, first [lindex $wrong 0]" \
            : "[llength $register] register port, clock and reset pins north of [llength $scan] scan pins on the west edge on M4 and M6"}]
}

check east_pins {
    set east {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set place [pin_place [$term getName]]
        if {[llength $place] && [edge_of {*}[lrange $place 0 1]] eq "east"} {
            lappend east [$term getName]
        }
    }
    list [expr {[llength $east] ? "miss" : "ok"}] \
        [expr {[llength $east] ? "[llength $east] pins on the east edge, first [lindex $east 0]" : "no pin on the east edge"}]
}

}

if {$targets eq "mem"} {
# M's pins: every signal pin as in release 1.1's pin table, and each north and south
# pin clear of the operand halves on its edge by at least the macro halo. M's spine
# is wider than release 1.1's, so the pins next to it stand nearer to the outer halves.
proc pin_shape {layer x_min y_min x_max y_max} {
    return [format "on %s at %.3f %.3f of %.3f x %.3f um" $layer [um [expr {($x_min + $x_max) / 2.0}]] \
        [um [expr {($y_min + $y_max) / 2.0}]] [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]]]
}

check pin_places {
    set table [open [file join $flow_dir pins_release_1_1.tsv]]
    set expected [dict create]
    while {[gets $table line] >= 0} {
        if {[string match {#*} $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $table
            error "pin table line of [llength $fields] fields: $line"
        }
        dict set expected [lindex $fields 0] [lrange $fields 1 end]
    }
    close $table

    set wrong {}
    set compared 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        if {![dict exists $expected $name]} {
            lappend wrong "$name is not in the table"
            continue
        }
        lassign [dict get $expected $name] layer x y width height
        dict unset expected $name
        incr compared
        set boxes {}
        foreach bpin [$term getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend wrong "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set target [list $layer [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
            [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
        set off [expr {[lindex $shape 0] ne $layer}]
        foreach actual [lrange $shape 1 end] wanted [lrange $target 1 end] {
            if {abs($actual - $wanted) > 1} {
                set off 1
            }
        }
        if {$off} {
            lappend wrong "$name [pin_shape {*}$shape], not [pin_shape {*}$target]"
        }
    }
    foreach name [dict keys $expected] {
        lappend wrong "$name missing"
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] misses in $compared pins compared, first [join [lrange $wrong 0 2] {, }]" \
            : "$compared signal pins compared with release 1.1's pin table, each on its layer, at its place and of its shape, none missing or extra"}]
}

check pin_clearance {
    set clearances {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set place [pin_place [$term getName]]
        if {![llength $place]} {
            continue
        }
        switch [edge_of {*}[lrange $place 0 1]] {
            north { set banks {0 1} }
            south { set banks {2 3} }
            default { continue }
        }
        set pin [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set nearest {}
        foreach bank $banks {
            foreach kind {outer inner} {
                set box [$macro($bank,$kind) getBBox]
                set gap [expr {max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax])}]
                if {![llength $nearest] || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap [$term getName] [macro_label $bank,$kind]]
                }
            }
        }
        lappend clearances $nearest
    }
    if {![llength $clearances]} {
        error "no pin on the north or south edge"
    }

    # Pins within 10 um of a half are listed.
    set wrong {}
    set closest {}
    foreach entry [lsort -integer -index 0 $clearances] {
        lassign $entry gap name label
        if {$gap < 0} {
            lappend wrong [format "%s lies over %s, %.3f um inside its edge" $name $label [um [expr {-$gap}]]]
        } elseif {$gap < $halo_x} {
            lappend wrong [format "%s is %.3f um from %s, inside its %.2f um halo" $name [um $gap] $label [um $halo_x]]
        }
        if {$gap < 10 * $dbu} {
            puts [format "note pin_clearance: %s %.3f um from %s" $name [um $gap] $label]
        }
        if {[llength $closest] < 4} {
            lappend closest [format "%s %.3f um" $name [um $gap]]
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "[llength $wrong] pins too close, first [join [lrange $wrong 0 2] {, }]" \
            : [format "%d north and south pins at least the %.2f um halo from the operand halves on their edge, nearest %s" \
                [llength $clearances] [um $halo_x] [join $closest ", "]]}]
}
}

# SCAN
# Repair puts buffers and pairs of inverters on the scan enable and on flop outputs,
# so a net is followed back through them to the pin that drives it. That pin counts
# only when the inverters on the way are even in number.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [expr {$inverted ? "" : "[$inst getName]/[[$driver getMTerm] getName]"}]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

check scan_flops {
    set plain {}
    set scan 0
    set open_enable 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF} $master]} {
            lappend plain "[$inst getName] ($master)"
        } elseif {[string match SDFH* $master]} {
            incr scan
            if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
                incr open_enable
            }
        }
    }
    list [expr {[llength $plain] || $open_enable || !$scan ? "miss" : "ok"}] \
        "$scan scan flops, [llength $plain] flops without scan, $open_enable scan enables not fed by scan_en"
}

# A clock pin is followed back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Chains 0 to 14 hold the clk_core flops in lengths that differ by one at most,
# chain 15 the clk_cfg flops, and no chain ends on a synchronizer's first stage.
check scan_chains {
    set own 0
    set stitched {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [source_of [[$inst findITerm SI] getNet]]
        if {$source eq "[$inst getName]/QN"} {
            incr own
        } else {
            dict set stitched $source [$inst getName]
        }
    }
    if {![dict size $stitched]} {
        list miss "not stitched: the scan input of each of $own flops is on its own output"
    } elseif {$own} {
        list miss "[dict size $stitched] scan inputs stitched and $own still on their own output"
    } else {
        set wrong {}
        set chained 0
        set core_lengths {}
        for {set chain 0} {$chain < 16} {incr chain} {
            set clock [expr {$chain < 15 ? "clk_core" : "clk_cfg"}]
            set source "scan_in\[$chain\]"
            set length 0
            set flop ""
            set foreign 0
            while {[dict exists $stitched $source] && $length <= [dict size $stitched]} {
                set flop [dict get $stitched $source]
                if {[clock_port [[$block findInst $flop] findITerm CLK]] ne $clock} {
                    incr foreign
                }
                set source "$flop/QN"
                incr length
            }
            set out [$block findBTerm "scan_out\[$chain\]"]
            if {[source_of [$out getNet]] ne $source} {
                lappend wrong "chain $chain does not end at scan_out\[$chain\]"
            }
            if {$foreign} {
                lappend wrong "chain $chain holds $foreign flops not on $clock"
            }
            if {[string match *first_stage* $flop]} {
                lappend wrong "chain $chain ends on the synchronizer stage $flop"
            }
            if {$chain < 15} {
                lappend core_lengths $length
            }
            incr chained $length
        }
        if {$chained != [dict size $stitched]} {
            lappend wrong "$chained of [dict size $stitched] scan flops lie on the 16 chains"
        }
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest [tcl::mathfunc::max {*}$core_lengths]
        if {$longest - $shortest > 1} {
            lappend wrong "the clk_core chains hold $shortest to $longest flops"
        }
        list [expr {[llength $wrong] ? "miss" : "ok"}] \
            [expr {[llength $wrong] ? [join $wrong ", "] : "16 chains from scan_in to scan_out hold all $chained scan flops, $shortest to $longest on clk_core and [expr {$chained - [tcl::mathop::+ {*}$core_lengths]}] on clk_cfg"}]
    }
}

# ROUTING LAYERS
check routing_layers {
    set wrong {}
    set lowest [dict get $settings MIN_ROUTING_LAYER]
    set highest [dict get $settings MAX_ROUTING_LAYER]
    if {$lowest ne "M2" || $highest ne "M7"} {
        lappend wrong "the flow routes $lowest to $highest"
    }
    foreach name {M8 M9 V7 V8} {
        if {[[ord::get_db_tech] findLayer $name] ne "NULL"} {
            lappend wrong "the technology has $name"
        }
    }
    set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    foreach term [$block getBTerms] {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend wrong "pin [$term getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "the flow routes M2 to M7, and the technology and pins have nothing above M7"}]
}

if {$failures} {
    puts "$failures floorplan targets missed"
    exit 1
}
puts "every floorplan target met"
