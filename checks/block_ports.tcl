suppress_message STA 1212
suppress_message STA 1010
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# FIGURES OF THE FLAT BLOCK
source [file join [file dirname [info script]] port_figures.tcl]
set ports [timed_ports]
constrain_ports $ports
set file [open $::env(CHECK_FIGURES) w]
dict for {key value} [port_figures $ports] {
    puts $file [format "%s %.3f" $key $value]
}
close $file
puts "wrote [llength $ports] ports to $::env(CHECK_FIGURES)"
