define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT_DB)
source $::env(ECO_SET_RC)
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set block [ord::get_db_block]
set work $::env(ECO_WORK)
file mkdir $work
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# CONSTRAINTS AGAINST THE TREE
# scan_en is left free, so the function constraints time every scan link too. The
# shift mode differs only in its periods and port budgets, and its port hold bounds
# are the same as in function, so one repair serves both modes.
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick by the wires that are loaded. They are read again after each
# extraction, since a register picked on estimated wires can stand several ps late
# at the fast corner and hide hold misses at the inputs.
proc read_constraints {} {
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# The routed wires are extracted once a round, and the file is read for each corner.
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::work/$name.spef
    read_spef -corner slow $::work/$name.spef
    read_spef -corner fast $::work/$name.spef
    read_constraints
}

proc worst_slack {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format end -group_path_count 1}
    set worst ""
    foreach {whole slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 990 "No $delay path was timed at the $corner corner."
    }
    return $worst
}

proc ends_below {delay corner margin} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format end \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1}
    return [regexp -all {\((?:MET|VIOLATED)\)} $text]
}

proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc report_round {label} {
    set setup [worst_slack max slow]
    set hold [worst_slack min fast]
    puts [format "eco %s: setup slow %s ps, hold slow %s ps, setup fast %s ps, hold fast %s ps" $label \
        $setup [worst_slack min slow] [worst_slack max fast] $hold]
    puts [format "eco %s: %d ends under the hold margin of %s ps, %d under the setup margin of %s ps, %d slew, capacitance or fanout violations" \
        $label [ends_below min fast $::hold_margin] $::hold_margin \
        [ends_below max slow $::setup_margin] $::setup_margin [limit_violations]]
    return [list $setup $hold]
}

proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# BEFORE
read_routed_parasitics eco_before
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
lassign [report_round before] setup hold
set limits [limit_violations]
set original [instance_masters]
set filler_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
        dict set filler_masters [[$inst getMaster] getName] 1
    }
}

# REPAIR ROUNDS
# Each round repairs on the extracted wires, places the new cells, routes what
# changed and extracts again. The rounds end once hold, setup and the limits are
# met with the margins, so a clean layout passes through unchanged.
set round 0
while {($hold < $hold_margin || $setup < $setup_margin || $limits > 0) && $round < $::env(ECO_ROUNDS)} {
    incr round
    remove_fillers
    foreach inst [$block getInsts] {
        if {[dict exists $filler_masters [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental

    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)

    detailed_placement
    check_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    puts "eco round $round: [dict size $touched] nets on new or moved cells"
    global_route -end_incremental

    # The router can stop on a pin that it finds no access to, on nets that were not
    # touched. Those nets and every net of a new or moved cell are then routed again
    # from their guides.
    set drc_report $work/eco_route_drc_$round.rpt
    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        utl::warn FLW 991 "Detailed routing stopped: $message"
        foreach name [regexp -all -inline {[^ ,]+} $message] {
            if {[$block findNet $name] ne "NULL"} {
                dict set touched $name 1
            }
        }
        dict for {name present} $touched {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $drc_report -verbose 1
    }
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        utl::error FLW 992 "Detailed routing left violations, see $drc_report."
    }

    filler_placement [dict keys $filler_masters]
    global_connect
    read_routed_parasitics eco_round_$round
    lassign [report_round "round $round"] setup hold
    set limits [limit_violations]
}

# LEAKAGE RECOVERY
source [file join [file dirname [info script]] leakage_recovery.tcl]

# CELLS ADDED
# Cells that the rounds took out are listed as well. Fillers are laid anew each round
# and are left out.
set final [instance_masters]
set added [open $work/eco_cells.txt w]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $original [$inst getName]] || [dict exists $filler_masters $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $added [format "added %s %s %.3f %.3f" [$inst getName] $master \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    dict incr counts $master
}
dict for {name master} $original {
    if {![dict exists $final $name] && ![dict exists $filler_masters $master]} {
        puts $added "removed $name"
    }
}
close $added
puts "eco rounds $round"
dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts "eco added $master $count"
}
puts "eco added total [tcl::mathop::+ 0 {*}[dict values $counts]]"

# AFTER
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
check_placement
write_db $::env(ECO_OUTPUT_DB)
