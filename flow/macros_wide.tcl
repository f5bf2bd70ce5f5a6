# MACRO ROW OF DERIVATIVE W
# The eight macros stand in a row flush with the north core edge, at the places of
# the floorplan table.
source [file join [file dirname [file normalize [info script]]] wide_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]

# MACROS BY BANK
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {g_bank\W*([0-3])\W.*u_(header|operand)_ram} [$inst getName] -> bank kind]} {
        utl::error FLW 920 "Macro [$inst getName] belongs to no bank."
    }
    set macro($bank,$kind) $inst
}
foreach bank {0 1 2 3} {
    foreach kind {operand header} {
        if {![info exists macro($bank,$kind)]} {
            utl::error FLW 921 "Bank $bank has no $kind macro."
        }
    }
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set places [wide_plan::macro_places {*}$core_box [master_size $macro(0,header)] [master_size $macro(0,operand)]]
foreach bank {0 1 2 3} {
    foreach kind {header operand} {
        lassign [dict get $places $bank,$kind] x y orientation
        place_macro -macro_name [$macro($bank,$kind) getName] -location [list $x $y] -orientation $orientation
        $macro($bank,$kind) setPlacementStatus FIRM
    }
}

# LEGALITY
# A macro outside the core, off the grid, off its place, overlapping another or turned
# the wrong way stops the flow here.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach bank {0 1 2 3} {
    foreach kind {header operand} {
        set inst $macro($bank,$kind)
        lassign [dict get $places $bank,$kind] x y orientation
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 922 "Macro $name lies outside the core."
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 923 "Macro $name is off the manufacturing grid."
        }
        if {[$inst getOrient] ne $orientation} {
            utl::error FLW 924 "Macro $name is [$inst getOrient], not $orientation."
        }
        if {abs([$box xMin] - round($x * $dbu)) > $grid || abs([$box yMin] - round($y * $dbu)) > $grid} {
            utl::error FLW 928 "Macro $name stands off its place $x $y."
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 925 "Macros $name and [$other getName] overlap."
            }
        }
        lappend placed $inst
        utl::info FLW 926 [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
