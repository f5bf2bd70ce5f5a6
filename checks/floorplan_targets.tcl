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
# Release 1.1's outline, spine and pin sides, or derivative W's strip, macro row and
# pin edges
set targets release
if {[dict exists $settings FLOORPLAN_TARGETS]} {
    set targets [dict get $settings FLOORPLAN_TARGETS]
}
if {$targets ni {release wide}} {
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
# W's strip: 214.110 by 99.090 um, 1.08 um margins, 359 rows of 3,925 sites
check outline {
    set wrong {}
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {abs($width - 214.110) > 0.0005 || abs($height - 99.090) > 0.0005} {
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
    if {$sites != 3925 || $rows != 359} {
        lappend wrong "core of $rows rows and $sites sites"
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : [format "die %.3f x %.3f um (%.1f um2, aspect %.2f), core of $rows rows and $sites sites" $width $height [expr {$width * $height}] [expr {$width / $height}]]}]
}
}

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\W*([0-3])\W.*u_(header|operand)_ram} [$inst getName] -> bank kind]} {
        set macro($bank,$kind) $inst
    }
}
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
    list [expr {$count == 8 && $found == 8 ? "ok" : "miss"}] "$found of 8 bank macros found, $count macros in all"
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

} else {
# W's macro row: the places of the floorplan table, flush with the north core edge,
# banks 0 to 3 from west to east, headers in MY west of their operand macros in R0.
source [file join [file dirname [file normalize [info script]]] .. flow wide_plan.tcl]
proc master_size {inst} {
    return [list [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]]]
}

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

if {$targets eq "release"} {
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
