source [file join [file dirname [file normalize [info script]]] bump_plan_wide.tcl]

# SUPPLIES
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 are the platform's regular straps.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# M7 straps lie under the bump columns of bump_plan_wide.tcl.
# The deck allows M7 no wider than 0.64 um, so a wide strap is a bundle of 0.544 um straps on a 0.704 um step.
# pdngen silently drops a strap that stands 0.096 um from its neighbour. Its offset places a strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_xl [expr {double([$die xMin]) / $dbu}]
set die_xh [expr {double([$die xMax]) / $dbu}]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
foreach column [bump::columns $die_xl $die_xh $core_xl $core_xh] {
    lassign $column net centre straps
    foreach x $straps {
        add_pdn_stripe -grid {core} -layer {M7} -width $bump::strap_width -nets $net -number_of_straps 1 \
            -pitch [expr {$core_xh - $core_xl}] -offset [expr {$x - $core_xl}]
    }
}

# DENSER M6 OVER THE MACRO ROW
# GRID_M6_ROW_STRAPS sets of M6 pairs of both rails, evenly between the regular M6
# pairs, only over the macro row and its halo, carry the header macros' current along
# the row to the M7 straps. One set halves the pitch there, two make it a third.
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]
set row_bottom $core_yh
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu - $::env(MACRO_ROWS_HALO_Y))}]
    }
}
set sets $::env(GRID_M6_ROW_STRAPS)
for {set set_index 1} {$set_index <= $sets} {incr set_index} {
    set first [expr {0.513 + $set_index * 5.4 / ($sets + 1)}]
    while {$core_yl + $first < $row_bottom} {
        set first [expr {$first + 5.4}]
    }
    set count [expr {int(floor(($core_yh - $core_yl - $first - 0.5) / 5.4)) + 1}]
    add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset $first \
        -number_of_straps $count
    utl::info FLW 940 [format "%d pairs of M6 straps added over the macro row, from %.3f um." $count [expr {$core_yl + $first}]]
}

# M7 STRAPS OF BOTH RAILS OVER EACH HEADER MACRO
# The header macros draw the most current for their area. The bump column over each
# one carries one rail in its bundle; straps of the other rail fill the rest of the
# macro's width, on M7 tracks, clear of the column's straps. They lie under no bump.
# Straps of both rails in turn there left bank 0's header, whose VSS comes from the
# east alone, 15.7 mV of VSS drop.
set taken {}
foreach column [bump::columns $die_xl $die_xh $core_xl $core_xh] {
    lappend taken {*}[lindex $column 2]
}
set headers 0
foreach inst [$block getInsts] {
    if {![string match {fakeregfile*} [[$inst getMaster] getName]]} continue
    incr headers
    set box [$inst getBBox]
    set xl [expr {double([$box xMin]) / $dbu}]
    set xh [expr {double([$box xMax]) / $dbu}]
    set bundled 0
    foreach column [bump::columns $die_xl $die_xh $core_xl $core_xh] {
        lassign $column net centre straps
        if {[llength $straps] > 1 && [lindex $straps 0] >= $xl && [lindex $straps end] <= $xh} {
            set bundled 1
            set column_net $net
        }
    }
    if {!$bundled} {
        utl::error FLW 941 "No bump bundle lies over header macro [$inst getName]."
    }
    set net [expr {$column_net eq "VDD" ? "VSS" : "VDD"}]
    set added {}
    for {set x [bump::snap_to_track [expr {$xl + $bump::strap_width / 2.0}] $die_xl]} \
        {$x + $bump::strap_width / 2.0 <= $xh} {set x [expr {$x + $bump::strap_step}]} {
        set clear 1
        foreach other $taken {
            if {abs($x - $other) < $bump::strap_step - 1e-6} {
                set clear 0
            }
        }
        if {!$clear || $x - $bump::strap_width / 2.0 < $xl} continue
        add_pdn_stripe -grid {core} -layer {M7} -width $bump::strap_width -nets $net -number_of_straps 1 \
            -pitch [expr {$core_xh - $core_xl}] -offset [expr {$x - $core_xl}]
        lappend taken $x
        lappend added "$net [format %.3f $x]"
    }
    utl::info FLW 942 "Header [$inst getName]: [llength $added] M7 straps ($added)."
}
if {$headers != 4} {
    utl::error FLW 943 "$headers header macros found, not 4."
}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# V6 cuts need 45 nm of space, and pdngen's own array leaves 34 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The SRAMs have their supply rails on M4. Denser M5 straps over each macro join the rails to the core's M6.
set header_masters {}
set operand_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        if {[string match {fakeregfile*} [$master getName]]} {
            lappend header_masters [$master getName]
        } elseif {[string match {fakeram*} [$master getName]]} {
            lappend operand_masters [$master getName]
        }
    }
}
set halo_y 2.0
if {[info exists ::env(MACRO_ROWS_HALO_Y)]} {
    set halo_y $::env(MACRO_ROWS_HALO_Y)
}
# A macro grid reaches 0.1 um beyond its macro in x, as in release 1.1.
set halo_x 0.1

# The header macros draw the most current for their area, so their M5 straps are twice as dense.
# At these offsets every strap lies wholly on the rails or off their ends, in R0 and MY alike. A strap half over
# the end of a rail gets no vias.
if {[llength $header_masters]} {
    define_pdn_grid -name {header} -voltage_domains {CORE} -macro -cells $header_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_stripe -grid {header} -layer {M5} -width {0.12} -spacing {0.072} -pitch {0.54} -offset {0.280}
    add_pdn_connect -grid {header} -layers {M4 M5}
    add_pdn_connect -grid {header} -layers {M5 M6}
    add_pdn_connect -grid {header} -layers {M6 M7} -cut_pitch {0.078 0.078}
}

if {[llength $operand_masters]} {
    define_pdn_grid -name {operand} -voltage_domains {CORE} -macro -cells $operand_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_stripe -grid {operand} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.190}
    add_pdn_connect -grid {operand} -layers {M4 M5}
    add_pdn_connect -grid {operand} -layers {M5 M6}
    add_pdn_connect -grid {operand} -layers {M6 M7} -cut_pitch {0.078 0.078}
}
