foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PATCH TABLE
# Gates take their inputs from the nets named in the table, and the moved pins of
# the read data flops take the new nets. Every connection that changes is noted,
# so that the nets whose pins changed can be routed again.
set added {}
set removed {}
set anchors {}
set table [open $::env(ECO_PATCH)]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] kind name function inputs output layers reason
    if {$kind eq "tap" && [string match anchor=* $inputs]} {
        dict set anchors $name [string range $inputs 7 end]
    }
    if {$kind ni {gate pin}} {
        continue
    }
    set inst [find_inst $name]
    foreach connection [concat $inputs $output] {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: no pin $pin on $name"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict lappend removed [$old getName] $iterm
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} {
                error "patch: no net $net_name for $name/$pin"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        $iterm connect $net
        dict lappend added $net_name $iterm
    }
}
close $table

# NETS TO ROUTE
# A net that only gained pins keeps its wires, and only its new branch is routed,
# from the table's anchor pin or else the old pin nearest to the new one. Every
# other net whose pins changed is routed again whole.
set plan [open $::env(ECO_ROUTE_PLAN) w]
set changed [lsort -unique [concat [dict keys $added] [dict keys $removed]]]
foreach net_name $changed {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {[dict exists $removed $net_name] || $wire eq "NULL"} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $plan "route\t$net_name"
        continue
    }
    set new_pins [dict get $added $net_name]
    if {[dict exists $anchors $net_name]} {
        lassign [split [dict get $anchors $net_name] :] anchor_inst anchor_pin
        set anchor [[find_inst $anchor_inst] findITerm $anchor_pin]
        if {$anchor eq "NULL" || [$anchor getNet] ne $net} {
            error "patch: anchor [dict get $anchors $net_name] is not on $net_name"
        }
    } else {
        lassign [center [lindex $new_pins 0]] x y
        set anchor ""
        foreach iterm [$net getITerms] {
            if {$iterm in $new_pins} {
                continue
            }
            lassign [center $iterm] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$anchor eq "" || $distance < $best_distance} {
                set anchor $iterm
                set best_distance $distance
            }
        }
    }
    puts $plan "branch\t$net_name\t[pin_name $anchor]\t[join [lmap iterm $new_pins {pin_name $iterm}] { }]"
}
close $plan

write_def $::env(ECO_PATCHED_DEF)
puts "eco patch: [llength $changed] nets changed"
