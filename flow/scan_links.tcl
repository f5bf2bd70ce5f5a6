foreach lef $::env(SCAN_LINKS_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_LINKS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PATH OF A FLOP
# The drivers from the flop's clock pin back to the port, leaf first.
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $path] < 32} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend path [$driver getName]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return $path
}

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# LINKS
# A link is a flop's scan input and the flop whose output drives it, through
# buffers. It is counted by how many drivers of the two clock paths differ.
set paths [dict create]
set counts [dict create]
set links 0
set length 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    set source "NULL"
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
            set source $driver
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL"} {
        continue
    }
    lassign [center $source] x0 y0
    lassign [center $scan_input] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr links
    set ours [clock_path $inst]
    set theirs [clock_path [$source getInst]]
    set apart 0
    foreach a [lreverse $ours] b [lreverse $theirs] {
        if {$a ne $b} {
            incr apart
        }
    }
    dict incr counts $apart
}

puts [format "links %d, length %.0f um" $links [expr {double($length) / $dbu}]]
foreach apart [lsort -integer [dict keys $counts]] {
    puts [format "links whose clock paths differ in %d drivers: %d" $apart [dict get $counts $apart]]
}
