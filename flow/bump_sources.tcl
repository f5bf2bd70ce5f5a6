# BUMP PLAN
# Sizes in um. The plan is a function of the die and the core, so the grid and the sources agree.
namespace eval bump {
    variable pitch 30.0
    variable column_step [expr {$pitch / 2.0}]
    variable edge_reach 15.0
    variable strap_width 0.544
    variable strap_step 0.704
    variable track_offset 0.016
    variable track_pitch 0.064
    variable spine_straps 4
    variable spine_outer_straps 4
    variable spine_inner_straps 0
    variable column_straps 1
    variable cross_straps 8
}

proc bump::snap_to_track {x die_xl} {
    variable track_offset
    variable track_pitch
    set tracks [expr {round(($x - $die_xl - $track_offset) / $track_pitch)}]
    return [expr {$die_xl + $track_offset + $tracks * $track_pitch}]
}

# Columns step 15 um from the die's vertical centre line, VDD west of it and VSS east, then alternating.
# The four columns nearest the centre line carry the wide bundles, since the macro spine draws most of the current.
# The two spine bundles grow away from the centre line by spine_outer_straps, since the straps of the other rail over
# the header macros fill the space between them. The two outer spine columns grow toward the centre line by
# spine_inner_straps, under the other rail's spine bundle. Every strap stays within 7.5 um of its column's centre.
# Each column is {net centre {strap centres}}; every strap lies on an M7 track and inside the core.
proc bump::columns {die_xl die_xh core_xl core_xh} {
    variable column_step
    variable strap_width
    variable strap_step
    variable spine_straps
    variable spine_outer_straps
    variable spine_inner_straps
    variable column_straps
    set middle [expr {($die_xl + $die_xh) / 2.0}]
    set first [expr {int(floor(($core_xl - $middle) / $column_step)) - 1}]
    set last [expr {int(ceil(($core_xh - $middle) / $column_step)) + 1}]
    set columns {}
    for {set step $first} {$step <= $last} {incr step} {
        set centre [expr {$middle + ($step - 0.5) * $column_step}]
        set net [expr {$step % 2 == 0 ? "VDD" : "VSS"}]
        set count [expr {$step in {-1 0 1 2} ? $spine_straps : $column_straps}]
        set west [snap_to_track [expr {$centre - ($count - 1) * $strap_step / 2.0}] $die_xl]
        set straps {}
        for {set strap 0} {$strap < $count} {incr strap} {
            lappend straps [expr {$west + $strap * $strap_step}]
        }
        for {set strap 1} {$strap <= $spine_outer_straps} {incr strap} {
            if {$step == 0} {
                set straps [linsert $straps 0 [expr {$west - $strap * $strap_step}]]
            } elseif {$step == 1} {
                lappend straps [expr {[lindex $straps end] + $strap_step}]
            }
        }
        for {set strap 1} {$strap <= $spine_inner_straps} {incr strap} {
            if {$step == -1} {
                lappend straps [expr {[lindex $straps end] + $strap_step}]
            } elseif {$step == 2} {
                set straps [linsert $straps 0 [expr {[lindex $straps 0] - $strap_step}]]
            }
        }
        if {[lindex $straps 0] - $strap_width / 2.0 < $core_xl || [lindex $straps end] + $strap_width / 2.0 > $core_xh} {
            continue
        }
        lappend columns [list $net $centre $straps]
    }
    return $columns
}

# Rows step 30 um, centred on the core, with as few rows as leave each edge within 15 um of one.
proc bump::rows {core_yl core_yh} {
    variable pitch
    variable edge_reach
    set height [expr {$core_yh - $core_yl}]
    set count [expr {max(1, int(ceil(($height - 2 * $edge_reach) / $pitch)) + 1)}]
    set bottom [expr {$core_yl + ($height - ($count - 1) * $pitch) / 2.0}]
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        lappend rows [expr {$bottom + $row * $pitch}]
    }
    return $rows
}

# The rails take turns by row, VDD on the southmost, so a row holds the columns of one rail 30 um apart and
# the next row those of the other rail, 15 um along. No two bumps stand closer than the pitch.
# Each bump is {net x y {strap centres}}, at its column's centre.
proc bump::bumps {die core} {
    lassign $die die_xl die_yl die_xh die_yh
    lassign $core core_xl core_yl core_xh core_yh
    set bumps {}
    set row 0
    foreach y [rows $core_yl $core_yh] {
        set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
        incr row
        foreach column [columns $die_xl $die_xh $core_xl $core_xh] {
            lassign $column column_net centre straps
            if {$column_net eq $net} {
                lappend bumps [list $net $centre $y $straps]
            }
        }
    }
    return $bumps
}

# One source point on each strap under a bump, since the bump pad covers the whole bundle.
proc bump::points {die core net} {
    set points {}
    foreach bump [bumps $die $core] {
        lassign $bump bump_net x y straps
        if {$bump_net ne $net} continue
        foreach strap $straps {
            lappend points [list M7 $strap $y]
        }
    }
    return $points
}

# DIE AND CORE FROM A DEF
# The core is the extent of the placement rows.
proc bump::def_die_and_core {path} {
    set channel [open $path r]
    set dbu 1000
    set die {}
    set rows {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(COMPONENTS|PINS|SPECIALNETS|NETS)\s} $line]} break
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> xl yl xh yh]} {
            set die [list $xl $yl $xh $yh]
        }
        if {[regexp {^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> x y columns count step_x step_y]} {
            lappend rows [list $x $y [expr {$columns * $step_x}] $count $step_y]
        }
    }
    close $channel
    if {$die eq "" || $rows eq ""} {
        error "$path gives no DIEAREA or no ROW statements"
    }
    # A row of one site gives no step in y, so its height is the pitch of the rows.
    set ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
    set height [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]
    set core {}
    foreach row $rows {
        lassign $row x y width count step_y
        set top [expr {$y + ($step_y > 0 ? $count * $step_y : $height)}]
        set box [list $x $y [expr {$x + $width}] $top]
        if {$core eq ""} {
            set core $box
        } else {
            set core [list [expr {min([lindex $core 0], $x)}] [expr {min([lindex $core 1], $y)}] \
                           [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], $top)}]]
        }
    }
    return [list [lmap value $die {expr {double($value) / $dbu}}] [lmap value $core {expr {double($value) / $dbu}}]]
}

# TOML FRAGMENT
proc bump::write_sources {die core source out} {
    set channel [open $out w]
    puts $channel "# Generated by flow/bump_sources.tcl from $source; do not edit, run it again after a floorplan change."
    puts $channel [format "# Die %.3f x %.3f um, core %.3f %.3f %.3f %.3f um." \
        [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] {*}$core]
    foreach bump [bumps $die $core] {
        puts $channel [format "# bump %s %.3f %.3f" {*}[lrange $bump 0 2]]
    }
    puts $channel "\[power\]"
    foreach net {VDD VSS} {
        set rows [lmap point [points $die $core $net] {format {    ["%s", %.3f, %.3f]} {*}$point}]
        puts $channel "sources.$net = \["
        puts $channel [join $rows ",\n"]
        puts $channel "\]"
    }
    close $channel
}

if {[info exists argv0] && [file tail $argv0] eq "bump_sources.tcl"} {
    if {[llength $argv] == 2} {
        lassign $argv def out
        lassign [bump::def_die_and_core $def] die core
        bump::write_sources $die $core $def $out
    } elseif {[llength $argv] == 4} {
        lassign $argv width height margin out
        set die [list 0.0 0.0 $width $height]
        set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
        bump::write_sources $die $core "a die of $width x $height um with a $margin um core margin" $out
    } else {
        puts stderr "usage: tclsh flow/bump_sources.tcl FLOORPLAN.def OUT.toml"
        puts stderr "       tclsh flow/bump_sources.tcl DIE_WIDTH DIE_HEIGHT CORE_MARGIN OUT.toml"
        exit 2
    }
    puts "bump sources: $out"
}
