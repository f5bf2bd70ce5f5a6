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
        utl::error FLW 930 "Macro [$inst getName] belongs to no bank."
    }
    if {$kind eq "header"} {
        set key $bank,header
    } elseif {$half eq "_lo"} {
        set key $bank,[expr {[dict get $mem_plan::half_of_kind outer] eq "lo" ? "outer" : "inner"}]
    } elseif {$half eq "_hi"} {
        set key $bank,[expr {[dict get $mem_plan::half_of_kind inner] eq "hi" ? "inner" : "outer"}]
    } else {
        utl::error FLW 931 "Operand macro [$inst getName] is not a 256x32 half."
    }
    if {[info exists macro($key)]} {
        utl::error FLW 932 "Bank $bank has two macros for $key."
    }
    set macro($key) $inst
    set master [$inst getMaster]
    dict set sizes [expr {$kind eq "header" ? "header" : "half"}] [list [um [$master getWidth]] [um [$master getHeight]]]
}
foreach bank {0 1 2 3} {
    foreach kind {header outer inner} {
        if {![info exists macro($bank,$kind)]} {
            utl::error FLW 933 "Bank $bank has no $kind macro."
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
# No cell stands in the channel between the inner halves of a pair, which is left to
# their wires from the core edge to the header macros.
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set west_box [$macro($west,inner) getBBox]
    set east_box [$macro($east,inner) getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    utl::info FLW 934 [format "Pin channel of banks %s: %.3f um wide, x %.3f to %.3f, y %.3f to %.3f." $pair \
        [um [expr {[$east_box xMin] - [$west_box xMax]}]] [um [$west_box xMax]] [um [$east_box xMin]] \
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
        utl::error FLW 935 "Macro $name lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 936 "Macro $name is off the manufacturing grid."
    }
    if {[$inst getOrient] ne [lindex $place 2]} {
        utl::error FLW 937 "Macro $name is [$inst getOrient], not [lindex $place 2]."
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 938 "Macros $name and [$other getName] overlap."
        }
    }
    lappend placed $inst
    utl::info FLW 939 [format "%s %s %s at %.3f %.3f" $key $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
