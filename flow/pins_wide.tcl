proc ordered_ports {pattern} {
    set keyed {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![regexp {\[([0-9]+)\]$} $name -> index]} {
            set index -1
        }
        lappend keyed [list $index $name]
    }
    return [lmap entry [lsort -index 0 -integer $keyed] {lindex $entry 1}]
}

# -force_to_die_boundary moves each pin onto the nearest free track of its layer.
proc place_along {names edge layers start step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x_min [expr {double([$die xMin]) / $dbu}]
    set y_min [expr {double([$die yMin]) / $dbu}]
    set x_max [expr {double([$die xMax]) / $dbu}]
    set y_max [expr {double([$die yMax]) / $dbu}]
    set position $start
    set count 0
    foreach name $names {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        switch $edge {
            west  { set location [list $x_min $position] }
            east  { set location [list $x_max $position] }
            south { set location [list $position $y_min] }
            north { set location [list $position $y_max] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr count
    }
}

set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] wide_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x_min [expr {double([$die xMin]) / $dbu}]
set die_x_max [expr {double([$die xMax]) / $dbu}]
set core_y_min [expr {double([$core yMin]) / $dbu}]
set core_y_max [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($die_x_min + $die_x_max) / 2}]
set centre_y [expr {($core_y_min + $core_y_max) / 2}]
set pitch $wide_plan::pin_pitch

# MESSAGE INGRESS, NORTH CENTRE
# Port 0 west of port 1, the core clock and reset between them, on the vertical M5.
proc message_names {port} {
    set names {}
    foreach field {valid ready type frame slot gen operand} {
        lappend names {*}[ordered_ports msg${port}_$field*]
    }
    return $names
}
set names [concat [lreverse [message_names 0]] {clk_core rst_core_n} [message_names 1]]
place_along $names north {M5} [expr {$centre_x - ([llength $names] - 1) * $pitch / 2}] $pitch

# DISPATCH AND CREDITS, SOUTH EDGE
# Port 0 at the west end to port 7 at the east end, each port's pins and its credit
# bit centred in its own eighth of the edge, under its core.
set eighth [expr {($die_x_max - $die_x_min) / 8}]
for {set core_index 0} {$core_index < 8} {incr core_index} {
    set names [concat [ordered_ports dsp${core_index}_valid] [ordered_ports dsp${core_index}_last] \
        [ordered_ports dsp${core_index}_data*] [ordered_ports core_credit\[$core_index\]]]
    set centre [expr {$die_x_min + ($core_index + 0.5) * $eighth}]
    place_along $names south {M5} [expr {$centre - ([llength $names] - 1) * $pitch / 2}] $pitch
}

# REGISTER PORT AND SCAN, WEST EDGE
# The register port, its clock and reset run north from the middle of the edge, the
# scan pins south from it, on M4 and M6.
set names {clk_cfg rst_cfg_n}
foreach field {req write addr wdata ack rdata} {
    lappend names {*}[ordered_ports cfg_$field*]
}
place_along $names west {M4 M6} [expr {$centre_y + 2.0}] $pitch
set names [concat {scan_en} [ordered_ports scan_in*] [ordered_ports scan_out*]]
place_along $names west {M4 M6} [expr {$centre_y - 2.0}] [expr {-$pitch}]

# EVERY PORT PLACED
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 910 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
