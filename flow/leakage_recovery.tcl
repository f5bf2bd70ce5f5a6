set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_floor $::env(LEAKAGE_HOLD_FLOOR)
set block [ord::get_db_block]

# VT MIX AND LEAKAGE
proc vt_mix {} {
    set mix [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
            dict incr mix $vt
        }
    }
    return $mix
}

# Leakage of the standard cells in uW, the macros left out
proc cell_leakage {} {
    with_output_to_variable text {report_power -corner slow -digits 6}
    set leakage 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> watts]} {
            utl::error FLW 1040 "report_power gave no leakage for the $group group."
        }
        set leakage [expr {$leakage + 1e6 * $watts}]
    }
    return $leakage
}

# FLOORS AND LIMITS
proc ends_under {delay corner floor} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

# Paths, as lists of pin names, to the ends that broke the floor. An end that was
# under the floor at the start may keep its slack, give or take 1 fs of rounding.
proc floor_breaks {delay corner floor start} {
    set breaks {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $start $end] && [get_property $path_end slack] >= [dict get $start $end] - 0.001} {
            continue
        }
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend breaks $pins
    }
    return $breaks
}

proc limit_pins {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
    set pins [regexp -all -inline -line {^(\S+)[ \t]+-?[0-9.]+[ \t]+-?[0-9.]+[ \t]+-?[0-9.]+ \(VIOLATED\)$} $text]
    if {[llength $pins] / 2 != [regexp -all {\(VIOLATED\)} $text]} {
        utl::error FLW 1041 "A violation of report_check_types could not be read:\n$text"
    }
    set violators [dict create]
    foreach {line pin} $pins {
        dict set violators $pin 1
    }
    return $violators
}

# Instances of the pins, and with wide set, every instance on the pins' nets
proc instances_at {pins wide} {
    set block [ord::get_db_block]
    set found {}
    foreach name $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            lappend found [[$iterm getInst] getName]
            set net [$iterm getNet]
        }
        if {$wide && $net ne "NULL"} {
            foreach other [$net getITerms] {
                lappend found [[$other getInst] getName]
            }
        }
    }
    return [lsort -unique $found]
}

proc swapped_in {batch names} {
    set swapped {}
    foreach name $names {
        if {[dict exists $batch $name]} {
            lappend swapped $name
        }
    }
    return $swapped
}

# BEFORE
set mix_before [vt_mix]
set leakage_before [cell_leakage]
set setup_start [ends_under max slow $setup_floor]
set hold_start [ends_under min fast $hold_floor]
set limits_start [limit_pins]
puts [format "eco leakage start: %d ends under the setup floor of %s ps at slow, %d under the hold floor of %s ps at fast, %d limit violations" \
    [dict size $setup_start] $setup_floor [dict size $hold_start] $hold_floor [dict size $limits_start]]

# CANDIDATES
# Only combinational data cells are swapped. Clock tree cells, clock gates and
# anything on a clock net keep their Vt because a slower clock path moves skew and
# hold. Flops are left alone as well, since their clock pins load the tree.
set db [ord::get_db]
set candidates [dict create]
set kept [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set reason ""
    if {[$inst isDoNotTouch] || [string match spare_* $name]} {
        set reason dont_touch
    } elseif {[get_property $cell is_clock_gate] || [regexp {^(clkbuf|sram_clock_buffer_)} $name]} {
        set reason clock
    } elseif {[get_property $cell is_sequential]} {
        set reason sequential
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set reason clock
            }
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                set reason clock
            }
        }
    }
    set masters [dict create $vt $master]
    foreach target [expr {$vt eq "SL" ? {L R} : {R}}] {
        set other [$db findMaster ${base}_ASAP7_75t_$target]
        set library_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$target] 0]
        if {$other ne "NULL" && $library_cell ne "" && ![get_property $library_cell dont_use]
            && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
            && [lsort [lmap term [$other getMTerms] {$term getName}]] eq [lsort [lmap term [$master getMTerms] {$term getName}]]} {
            dict set masters $target $other
        }
    }
    if {$reason eq "" && [dict size $masters] == 1} {
        set reason no_target
    }
    if {$reason ne ""} {
        dict incr kept $reason
    } else {
        dict set candidates $name [list $vt $masters $cell]
    }
}

# SWAP BATCHES
# SL cells are first taken to L, which saves most of their leakage for a small
# delay, and then every L cell to R. Each batch takes the cells of most slack
# through them. After a batch the cells on every path that broke a floor are put
# back, then the loads on those paths' nets, and the whole batch if that does not
# clear it. Cells put back are tried again in smaller batches, down to one at a
# time, since a large batch also puts back cells that only shared a path.
set current [dict map {name candidate} $candidates {lindex $candidate 0}]
set put_back 0
set batches 0
foreach {from to} {SL L L R} {
    set pending {}
    dict for {name candidate} $candidates {
        if {[dict get $current $name] eq $from && [dict exists [lindex $candidate 1] $to]} {
            lappend pending $name
        }
    }
    foreach batch_size {256 64 16 4 1} {
        set retry {}
        while {$pending ne {}} {
            set ranked {}
            foreach name $pending {
                set worst 1e30
                foreach pin [get_pins -of_objects [lindex [dict get $candidates $name] 2] -filter "direction == output"] {
                    set slack [get_property $pin slack_max]
                    if {[string is double -strict $slack] && $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst > $setup_floor} {
                    lappend ranked [list $name $worst]
                }
            }
            set ranked [lsort -real -decreasing -index 1 $ranked]
            set pending [lmap entry [lrange $ranked $batch_size end] {lindex $entry 0}]
            if {$ranked eq {}} {
                break
            }

            incr batches
            set batch [dict create]
            foreach entry [lrange $ranked 0 [expr {$batch_size - 1}]] {
                set name [lindex $entry 0]
                set inst [$block findInst $name]
                dict set batch $name [$inst getMaster]
                $inst swapMaster [dict get [lindex [dict get $candidates $name] 1] $to]
            }

            while {[dict size $batch] > 0} {
                set paths [concat [floor_breaks max slow $setup_floor $setup_start] [floor_breaks min fast $hold_floor $hold_start]]
                set new_limits {}
                dict for {pin present} [limit_pins] {
                    if {![dict exists $limits_start $pin]} {
                        lappend new_limits $pin
                    }
                }
                if {$paths eq {} && $new_limits eq {}} {
                    break
                }
                set blamed {}
                foreach pins $paths {
                    set on_path [swapped_in $batch [instances_at $pins 0]]
                    if {$on_path eq {}} {
                        set on_path [swapped_in $batch [instances_at $pins 1]]
                    }
                    lappend blamed {*}$on_path
                }
                lappend blamed {*}[swapped_in $batch [instances_at $new_limits 1]]
                if {$blamed eq {}} {
                    set blamed [dict keys $batch]
                }
                foreach name [lsort -unique $blamed] {
                    [$block findInst $name] swapMaster [dict get $batch $name]
                    dict unset batch $name
                    lappend retry $name
                    incr put_back
                }
            }
            foreach name [dict keys $batch] {
                dict set current $name $to
            }
        }
        puts [format "leakage %s to %s in batches of %d: %d put back" $from $to $batch_size [llength $retry]]
        set pending $retry
    }
}

# AFTER
set mix_after [vt_mix]
set leakage_after [cell_leakage]
set setup_after [worst_slack max slow]
set hold_after [worst_slack min fast]
set setup_broken [llength [floor_breaks max slow $setup_floor $setup_start]]
set hold_broken [llength [floor_breaks min fast $hold_floor $hold_start]]
set limits_after [limit_pins]
set limits_new 0
foreach pin [dict keys $limits_after] {
    if {![dict exists $limits_start $pin]} {
        incr limits_new
    }
}
foreach {label mix} [list before $mix_before after $mix_after] {
    puts [format "eco leakage vt %s: R %d, L %d, SL %d" $label [dict get $mix R] [dict get $mix L] [dict get $mix SL]]
}
set swaps [dict create SL_R 0 SL_L 0 L_R 0 unchanged 0]
dict for {name candidate} $candidates {
    set vt [lindex $candidate 0]
    if {[dict get $current $name] eq $vt} {
        dict incr swaps unchanged
    } else {
        dict incr swaps ${vt}_[dict get $current $name]
    }
}
puts [format "eco leakage cells at L or SL: %d candidates, %d left as they were, kept out: %s" \
    [dict size $candidates] [dict get $swaps unchanged] \
    [join [lmap {reason count} $kept {format "%s %d" $reason $count}] ", "]]
puts [format "eco leakage swaps: SL to R %d, SL to L %d, L to R %d, in %d batches with %d put back" \
    [dict get $swaps SL_R] [dict get $swaps SL_L] [dict get $swaps L_R] $batches $put_back]
puts [format "eco leakage standard cells at slow (report_power -corner slow, macros left out): %.2f uW before, %.2f uW after" \
    $leakage_before $leakage_after]
puts [format "eco leakage after: setup slow %s ps, hold fast %s ps, %d limit violations" \
    $setup_after $hold_after [dict size $limits_after]]
if {$setup_broken > 0 || $hold_broken > 0 || $limits_new > 0} {
    utl::error FLW 1042 "Leakage recovery broke a floor: $setup_broken ends of setup under $setup_floor ps, $hold_broken of hold under $hold_floor ps, $limits_new new limit violations."
}
