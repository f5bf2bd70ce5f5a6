# SIGNAL PINS OF DERIVATIVE M
# Every signal pin is placed by name at its place in release 1.1's final DEF, on the
# same layer and with the same shape, from the table that flow/pin_table.py wrote from
# that DEF. No pin is derived again from the macros or the core.
set table [file join [file dirname [file normalize [info script]]] pins_release_1_1.tsv]
set channel [open $table r]
set placed 0
while {[gets $channel line] >= 0} {
    if {[string match {#*} $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        utl::error FLW 2030 "Pin table line has [llength $fields] fields, not 6: $line"
    }
    lassign $fields name layer x y width height
    if {[llength [get_ports -quiet $name]] != 1} {
        utl::error FLW 2031 "Pin $name of the table is no port of the design."
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $channel
set ports [llength [get_ports *]]
if {$placed != $ports} {
    utl::error FLW 2032 "The pin table places $placed pins, and the design has $ports ports."
}
utl::info FLW 2033 "Placed $placed signal pins at release 1.1's places."
