set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 1010 "The block already holds spare cells, such as [$inst getName]."
    }
}

# GROUP CONTENTS
# The library has no 2:1 mux, so the AO22x1 serves as one, with the select and its
# complement from one of the group's inverters.
set contents {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    inv   INVx1_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   1
    ao22  AO22x1_ASAP7_75t_R  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set group_masters [list $tie_master]
foreach {kind master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1011 "No master $master_name for the spare cells."
    }
    set masters($kind) $master
    lappend group_masters {*}[lrepeat $count $master]
}

# GROUP FOOTPRINT
# The cells of a group go to two rows in turn.
set line_widths {0 0}
set index 0
foreach master $group_masters {
    set line [expr {$index % 2}]
    lset line_widths $line [expr {[lindex $line_widths $line] + [$master getWidth]}]
    incr index
}
set group_width [tcl::mathfunc::max {*}$line_widths]
set row_height [$tie_master getHeight]

# STANDARD-CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# FREE PLACES
# Rows are cut away inside the macro halos, so a group fits where two rows run under
# its whole width.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]

proc row_orient {x_min x_max y} {
    global row_spans
    if {![dict exists $row_spans $y]} {
        return ""
    }
    foreach span [dict get $row_spans $y] {
        lassign $span span_min span_max orient
        if {$span_min <= $x_min && $x_max <= $span_max} {
            return $orient
        }
    }
    return ""
}

proc snap_row {y} {
    global core row_height
    return [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
}

proc fits {x y} {
    global group_width row_height
    set x_min [expr {$x - $group_width / 2}]
    set x_max [expr {$x_min + $group_width}]
    set y [snap_row $y]
    return [expr {[row_orient $x_min $x_max $y] ne "" && [row_orient $x_min $x_max [expr {$y + $row_height}]] ne ""}]
}

# A unit's centre can fall inside a macro keep-out, so the nearest free place on a
# ring of growing radius is taken.
proc nearest_fit {x y} {
    global dbu
    set step [expr {round(0.5 * $dbu)}]
    for {set radius 0} {$radius <= 40} {incr radius} {
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            for {set dy -$radius} {$dy <= $radius} {incr dy} {
                if {max(abs($dx), abs($dy)) != $radius} {
                    continue
                }
                set try_x [expr {$x + $dx * $step}]
                set try_y [expr {$y + $dy * $step}]
                if {[fits $try_x $try_y]} {
                    return [list $try_x $try_y]
                }
            }
        }
    }
    utl::error FLW 1012 "No room for a spare group within 20 um of [expr {$x / $dbu}] [expr {$y / $dbu}]."
}

# GROUPS BESIDE UNITS
set units {}
foreach bank {0 1 2 3} {
    lappend units "g_bank\[$bank\].u_bank.u_match" "g_bank\[$bank\].u_bank.u_assembler"
}
lappend units u_allocator u_crossbar

set places {}
foreach unit $units {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$unit." [string map {\\ {}} [$inst getName]]] == 0} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 1013 "No placed cells of $unit."
    }
    lappend places [list {*}[nearest_fit [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $unit]
}

# GROUPS ON A GRID
# Grid points in the macro keep-outs are dropped. SPARE_GRID, columns and rows, sets
# another grid for another outline.
set columns 8
set rows 10
if {[info exists ::env(SPARE_GRID)]} {
    lassign $::env(SPARE_GRID) columns rows
}
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        if {[fits $x $y]} {
            lappend places [list $x $y grid]
        }
    }
}

# SPARE CELLS
# Inputs are tied low and outputs left open. Every spare and its tie net are made
# don't-touch only once connected, because the database refuses to connect a
# don't-touch instance or net.
set spare_area 0.0
set spare_cells 0
set group 0
foreach place $places {
    lassign $place x y anchor
    set prefix [format "spare_g%02d" $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {kind master_name count} $contents {
        for {set index 0} {$index < $count} {incr index} {
            set spare [odb::dbInst_create $block $masters($kind) ${prefix}_${kind}_$index]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $spare
        }
    }

    set y [snap_row $y]
    set next_x [list [expr {$x - $group_width / 2}] [expr {$x - $group_width / 2}]]
    set index 0
    foreach cell $cells {
        set line [expr {$index % 2}]
        set cell_y [expr {$y + $line * $row_height}]
        set cell_x [lindex $next_x $line]
        $cell setOrient [row_orient [expr {$x - $group_width / 2}] [expr {$x + $group_width / 2}] $cell_y]
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        lset next_x $line [expr {$cell_x + [[$cell getMaster] getWidth]}]
        set spare_area [expr {$spare_area + double([[$cell getMaster] getWidth]) * $row_height / ($dbu * $dbu)}]
        incr spare_cells
        incr index
    }
    $tie_net setDoNotTouch 1

    utl::info FLW 1014 [format "Spare group %s at %.1f %.1f um, %s." $prefix \
        [expr {double($x) / $dbu}] [expr {double($y + $row_height) / $dbu}] \
        [expr {$anchor eq "grid" ? "on the grid" : "beside $anchor"}]]
    incr group
}

utl::info FLW 1015 [format "Placed %d spare groups of %d cells, %.1f um2, %.2f%% of the standard-cell area of %.0f um2." \
    $group $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
