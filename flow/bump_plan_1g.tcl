# Bump plan of the 1.0 GHz grade: the 850 MHz product's bump grid, with the grade's
# own number of M7 straps under each spine bump and beside each spine bundle.
source [file join [file dirname [file normalize [info script]]] bump_sources.tcl]

foreach {setting variable} {GRID_SPINE_STRAPS spine_straps GRID_CROSS_STRAPS cross_straps} {
    if {[info exists ::env($setting)]} {
        set bump::$variable $::env($setting)
    }
}

if {[info exists argv0] && [file tail $argv0] eq "bump_plan_1g.tcl"} {
    if {[llength $argv] != 2} {
        puts stderr "usage: tclsh flow/bump_plan_1g.tcl FLOORPLAN.def OUT.toml"
        exit 2
    }
    lassign $argv def out
    lassign [bump::def_die_and_core $def] die core
    bump::write_sources $die $core $def $out
    puts "bump sources: $out ($bump::spine_straps straps a spine bump, $bump::cross_straps beside each spine bundle)"
}
