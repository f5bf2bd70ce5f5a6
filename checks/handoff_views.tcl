set failures 0
proc check {name body} {
    global failures
    if {[catch {uplevel 1 $body} detail]} {
        puts "FAIL $name: cannot run: $detail"
        incr failures
    } elseif {[lindex $detail 0] eq "ok"} {
        puts "PASS $name: [lindex $detail 1]"
    } else {
        puts "FAIL $name: [lindex $detail 1]"
        incr failures
    }
}

proc edge_of {rect width height} {
    lassign $rect x_low y_low x_high y_high
    set edges {}
    foreach {side distance} [list west $x_low east [expr {$width - $x_high}] south $y_low north [expr {$height - $y_high}]] {
        if {abs($distance) < 0.0005} {
            lappend edges $side
        }
    }
    return $edges
}

proc listed {items {count 5}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    return [join $shown ", "]
}

# LAYOUT
# Die and pins from the final DEF, in um. Every pin of this layout is placed with
# orientation N, and any other stops the check.
proc read_layout {path} {
    set file [open $path]
    set units 0
    set die {}
    set pins [dict create]
    set statement ""
    set in_pins 0
    while {[gets $file line] >= 0} {
        if {!$in_pins} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x_low y_low x_high y_high
            if {[regexp {^PINS } $line]} {
                set in_pins 1
            }
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        append statement " " [string trim $line]
        if {![string match "*;" $statement]} {
            continue
        }
        if {![regexp {^ *- (\S+)} $statement -> name]} {
            error "unreadable pin statement: [string range $statement 0 80]"
        }
        regexp {\+ DIRECTION (\S+)} $statement -> direction
        set use SIGNAL
        regexp {\+ USE (\S+)} $statement -> use
        if {![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orientation]} {
            error "pin $name is not placed"
        }
        if {$orientation ne "N"} {
            error "pin $name has orientation $orientation"
        }
        set shapes {}
        foreach {whole layer a b c d} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
            lappend shapes [list $layer [lmap value [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]] {
                expr {double($value) / $units}
            }]]
        }
        dict set pins $name [dict create direction $direction use $use shapes $shapes]
        set statement ""
    }
    close $file
    if {!$units || ![info exists x_high] || ![dict size $pins]} {
        error "no units, die or pins in $path"
    }
    return [dict create width [expr {double($x_high - $x_low) / $units}] height [expr {double($y_high - $y_low) / $units}] pins $pins]
}

# ABSTRACT
proc read_abstract {path} {
    set file [open $path]
    set macros {}
    set size {}
    set pins [dict create]
    set obstructions {}
    set layers {}
    set pin ""
    set in_obstruction 0
    set layer ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            lappend macros $name
        } elseif {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
            dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
        } elseif {$pin ne "" && [regexp {^DIRECTION (\S+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^USE (\S+)} $line -> use]} {
            dict set pins $pin use $use
        } elseif {$pin ne "" && $line eq "END $pin"} {
            set pin ""
        } elseif {$line eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $line eq "END"} {
            set in_obstruction 0
        } elseif {[regexp {^LAYER (\S+)} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^VIA\s+\S+\s+\S+\s+(\S+)} $line -> via]} {
            lappend layers "via $via"
        } elseif {[regexp {^RECT\s+(?:MASK \d+\s+)?(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)} $line -> a b c d]} {
            if {$pin ne ""} {
                dict with pins $pin {
                    lappend shapes [list $layer [list $a $b $c $d]]
                }
            } elseif {$in_obstruction} {
                lappend obstructions [list $layer [list $a $b $c $d]]
            }
        }
    }
    close $file
    return [dict create macros $macros size $size pins $pins obstructions $obstructions layers [lsort -unique $layers]]
}

set layout [read_layout $::env(CHECK_DEF)]
set die_width [dict get $layout width]
set die_height [dict get $layout height]
set abstract [read_abstract $::env(CHECK_LEF)]
set metals {M1 M2 M3 M4 M5 M6 M7}

check abstract_size {
    lassign [dict get $abstract size] width height
    if {[dict get $abstract macros] ne "ade"} {
        list miss "macros [dict get $abstract macros], expected ade alone"
    } elseif {$width eq "" || abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        list miss "size $width x $height um, the die is $die_width x $die_height um"
    } else {
        list ok "$width x $height um, equal to the die"
    }
}

check abstract_layers {
    set outside [lmap layer [dict get $abstract layers] {expr {$layer in $metals ? [continue] : $layer}}]
    if {[llength $outside]} {
        list miss "shapes on [listed $outside], only M1 to M7 may hold shapes"
    } else {
        list ok "pins and obstructions on [join [dict get $abstract layers] " "] only"
    }
}

# Pins are held to the layout's shape, and their edge to the floorplan's side for
# each interface: release 1.1's sides, or derivative W's when CHECK_PIN_PLAN is wide.
set pin_plan release
if {[info exists ::env(CHECK_PIN_PLAN)] && $::env(CHECK_PIN_PLAN) ne ""} {
    set pin_plan $::env(CHECK_PIN_PLAN)
}
if {$pin_plan ni {release wide}} {
    puts "FAIL handoff_views: no pin plan named $pin_plan"
    exit 1
}
proc planned_side {name} {
    if {$::pin_plan eq "wide"} {
        switch -glob $name {
            msg* - clk_core - rst_core_n {return north}
            dsp* - core_credit* {return south}
            cfg* - clk_cfg - rst_cfg_n - scan* {return west}
        }
        return none
    }
    switch -glob $name {
        msg* {return west}
        dsp* - core_credit* {return east}
        cfg* - clk* - rst* {return north}
        scan* {return south}
    }
    return none
}

check abstract_pins {
    set abstract_pins [dict get $abstract pins]
    set faults {}
    set sides [dict create]
    set signals 0
    dict for {name pin} [dict get $layout pins] {
        if {[dict get $pin use] ne "SIGNAL"} {
            continue
        }
        incr signals
        if {![dict exists $abstract_pins $name]} {
            lappend faults "$name missing"
            continue
        }
        set view [dict get $abstract_pins $name]
        lassign [lindex [dict get $pin shapes] 0] layer rect
        set expected_side [edge_of $rect $die_width $die_height]
        if {[dict get $view direction] ne [dict get $pin direction]} {
            lappend faults "$name [dict get $view direction], layout [dict get $pin direction]"
        }
        if {[llength [dict get $view shapes]] != 1} {
            lappend faults "$name has [llength [dict get $view shapes]] shapes"
            continue
        }
        lassign [lindex [dict get $view shapes] 0] view_layer view_rect
        set view_side [edge_of $view_rect $die_width $die_height]
        if {$view_layer ne $layer} {
            lappend faults "$name on $view_layer, layout $layer"
        }
        if {$view_side ne $expected_side || $view_side ne [planned_side $name]} {
            lappend faults "$name on edge '$view_side', layout '$expected_side', floorplan [planned_side $name]"
        } else {
            dict incr sides "$view_side $view_layer"
        }
        foreach view_value $view_rect value $rect {
            if {abs($view_value - $value) > 0.0005} {
                lappend faults "$name at {$view_rect}, layout {$rect}"
                break
            }
        }
    }
    set extra {}
    dict for {name view} $abstract_pins {
        if {[dict get $view use] eq "SIGNAL" && ![dict exists [dict get $layout pins] $name]} {
            lappend extra $name
        }
    }
    if {[llength $extra]} {
        lappend faults "not in the layout: [listed $extra]"
    }
    if {[llength $faults]} {
        list miss "[llength $faults] faults: [listed $faults]"
    } else {
        list ok "$signals signal pins at the layout's shapes ([join [lmap key [lsort [dict keys $sides]] {concat [dict get $sides $key] $key}] ", "])"
    }
}

check abstract_supplies {
    set faults {}
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $abstract pins $name]} {
            lappend faults "$name missing"
            continue
        }
        set view [dict get $abstract pins $name]
        set layers [lsort -unique [lmap shape [dict get $view shapes] {lindex $shape 0}]]
        set expected [llength [dict get $layout pins $name shapes]]
        if {[dict get $view use] ne $use || $layers ne "M7" || [llength [dict get $view shapes]] != $expected} {
            lappend faults "$name [dict get $view use] on $layers with [llength [dict get $view shapes]] straps, layout $expected on M7"
        }
    }
    if {[llength $faults]} {
        list miss [listed $faults]
    } else {
        list ok "VDD and VSS as their M7 straps ([llength [dict get $abstract pins VDD shapes]] and [llength [dict get $abstract pins VSS shapes]])"
    }
}

# TIMING VIEWS
# The slow view is read for the corner ss and the fast one for ff, and a wrapper
# around the cell times one dispatch output at each.
define_corners ss ff
set views [dict create ss $::env(CHECK_SLOW_LIBERTY) ff $::env(CHECK_FAST_LIBERTY)]
set libraries [dict create]
dict for {corner path} $views {
    check liberty_read_$corner {
        set before [lmap library [get_libs -quiet *] {get_name $library}]
        read_liberty -corner $corner $path
        set name [lmap library [get_libs -quiet *] {expr {[get_name $library] in $before ? [continue] : [get_name $library]}}]
        if {[llength $name] != 1} {
            error "read_liberty gave no new library from $path"
        }
        set cells [get_lib_cells -quiet $name/ade]
        dict set libraries $corner $name
        if {[llength $cells] != 1} {
            list miss "$path holds no cell ade"
        } else {
            list ok "$path read as library $name"
        }
    }
}

dict for {corner name} $libraries {
    check liberty_ports_$corner {
        set directions [dict create]
        foreach pin [get_lib_pins $name/ade/*] {
            dict set directions [get_name $pin] [get_property $pin direction]
        }
        set faults {}
        set signals 0
        dict for {port pin} [dict get $layout pins] {
            if {[dict get $pin use] ne "SIGNAL"} {
                continue
            }
            incr signals
            set expected [string map {INPUT input OUTPUT output INOUT bidirect} [dict get $pin direction]]
            if {![dict exists $directions $port]} {
                lappend faults "$port missing"
            } elseif {[dict get $directions $port] ne $expected} {
                lappend faults "$port [dict get $directions $port], layout $expected"
            }
        }
        dict for {port direction} $directions {
            if {![dict exists $layout pins $port] && ![dict exists $directions "$port\[0\]"]} {
                lappend faults "$port not in the layout"
            }
        }
        if {[llength $faults]} {
            list miss "[llength $faults] faults: [listed $faults]"
        } else {
            list ok "$signals ports, each with the layout's direction"
        }
    }
}

check corners {
    if {[dict size $libraries] != 2} {
        error "both views must be read"
    }
    set wrapper [file join $::env(CHECK_WORK) handoff_top.v]
    set file [open $wrapper w]
    puts $file "module handoff_top (clk_core, dsp0_valid);"
    puts $file "  input clk_core;"
    puts $file "  output dsp0_valid;"
    puts $file "  ade u_block (.clk_core(clk_core), .dsp0_valid(dsp0_valid));"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design handoff_top

    # The model holds the block's clock tree, which only a propagated clock adds to its arcs.
    create_clock -name clk_core -period 1176 [get_ports clk_core]
    set_propagated_clock [all_clocks]
    set_output_delay 0 -clock clk_core [get_ports dsp0_valid]
    set_load 4 [get_ports dsp0_valid]
    set arrivals [dict create]
    foreach corner {ss ff} {
        set path [find_timing_paths -to [get_ports dsp0_valid] -path_delay max -corner $corner]
        dict set arrivals $corner [get_property [lindex [get_property $path points] end] arrival]
    }
    set text [format "clock to dsp0_valid %.1f ps at ss, %.1f ps at ff" [dict get $arrivals ss] [dict get $arrivals ff]]
    if {[dict get $arrivals ss] > [dict get $arrivals ff]} {
        list ok $text
    } else {
        list miss "$text, the slow view must be the slower"
    }
}

if {$failures} {
    exit 1
}
