# MACRO PLACEMENT OF DERIVATIVE M
# The twelve macros at the places of mem_plan.tcl: release 1.1's header macros, and
# each bank's operand memory in two halves, the inner one facing the pin channel on
# the centre line.
source [file join [file dirname [file normalize [info script]]] mem_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# MACROS BY BANK
set sizes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {g_bank\W*([0-3])\W.*u_(header|operand)_ram\.u_macro(_lo|_hi)?$} [string map {\\ {}} [$inst getName]] -> bank kind half]} {
        utl::error FLW 2020 "Macro [$inst getName] belongs to no bank."
    }
    if {$kind eq "header"} {
        set key $bank,header
    } elseif {$half eq "_lo"} {
        set key $bank,[expr {[dict get $mem_plan::half_of_kind outer] eq "lo" ? "outer" : "inner"}]
    } elseif {$half eq "_hi"} {
        set key $bank,[expr {[dict get $mem_plan::half_of_kind inner] eq "hi" ? "inner" : "outer"}]
    } else {
        utl::error FLW 2021 "Operand macro [$inst getName] is not a 256x32 half."
    }
    if {[info exists macro($key)]} {
        utl::error FLW 2022 "Bank $bank has two macros for $key."
    }
    set macro($key) $inst
    set master [$inst getMaster]
    dict set sizes [expr {$kind eq "header" ? "header" : "half"}] [list [um [$master getWidth]] [um [$master getHeight]]]
}
foreach bank {0 1 2 3} {
    foreach kind {header outer inner} {
        if {![info exists macro($bank,$kind)]} {
            utl::error FLW 2023 "Bank $bank has no $kind macro."
        }
    }
}

set places [mem_plan::macro_places [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $sizes]
dict for {key place} $places {
    lassign $place x y orientation
    place_macro -macro_name [$macro($key) getName] -location [list $x $y] -orientation $orientation
    $macro($key) setPlacementStatus FIRM
}

# PIN CHANNEL
# The channel between the inner halves of a pair is left to their wires. The macro
# halos leave a strip of rows half a micron wide in it, which the flow would fill with
# endcaps and small cells, so the rows are split around the channel and a blockage
# keeps the global placer out.
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set west_box [$macro($west,inner) getBBox]
    set east_box [$macro($east,inner) getBBox]
    set channel_xl [$west_box xMax]
    set channel_xh [$east_box xMin]
    odb::dbBlockage_create $block $channel_xl [$west_box yMin] $channel_xh [$west_box yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$west_box yMin] || [$box yMin] >= [$west_box yMax]
            || [$box xMax] <= $channel_xl || [$box xMin] >= $channel_xh} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($channel_xl - [$box xMin]) / $site_width}]
        set east_x [expr {[$box xMin] + (($channel_xh - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
        set row_x [$box xMin]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
    utl::info FLW 2024 [format "Pin channel of banks %s: %.3f um wide, x %.3f to %.3f, y %.3f to %.3f." $pair \
        [um [expr {$channel_xh - $channel_xl}]] [um $channel_xl] [um $channel_xh] \
        [um [$west_box yMin]] [um [$west_box yMax]]]
}

# LEGALITY
# A macro outside the core, off the grid, overlapping another or turned the wrong way
# stops the flow here.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
dict for {key place} $places {
    set inst $macro($key)
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 2025 "Macro $name lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 2026 "Macro $name is off the manufacturing grid."
    }
    if {[$inst getOrient] ne [lindex $place 2]} {
        utl::error FLW 2027 "Macro $name is [$inst getOrient], not [lindex $place 2]."
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 2028 "Macros $name and [$other getName] overlap."
        }
    }
    lappend placed $inst
    utl::info FLW 2029 [format "%s %s %s at %.3f %.3f" $key $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
