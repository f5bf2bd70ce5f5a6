set mode [lindex [split [file rootname [file tail $::env(REPORT_SDC)]] _] end]

# LIBRARIES
# Shift reads the sequential libraries from the shift copies. With scan_en held at 1
# the kit's clock gates pass no rising edge to OpenSTA, and every flop behind a gate
# would go untimed.
define_corners slow fast
foreach {corner variable} {slow REPORT_SLOW_LIBS fast REPORT_FAST_LIBS} {
    set libraries $::env($variable)
    if {$mode eq "shift" && [regsub -all {\S*/lib/NLDM/(asap7sc7p5t_SEQ_[A-Z]+_[A-Z]+_nldm_220123\.lib)} \
            $libraries "$::env(REPORT_SHIFT_LIB_DIR)/\\1" libraries] == 0} {
        error "no sequential library in $variable"
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_DB)

# PARASITICS
# Routed wires are extracted once, and the file is read for each corner apart.
if {$::env(REPORT_PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $::env(REPORT_RCX_RULES)
    write_spef $::env(REPORT_SPEF)
    read_spef -corner slow $::env(REPORT_SPEF)
    read_spef -corner fast $::env(REPORT_SPEF)
} else {
    source $::env(REPORT_SET_RC)
    estimate_parasitics -$::env(REPORT_PARASITICS)
}

# CONSTRAINTS AGAINST THE TREE
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format end -group_path_count 1}
    set worst ""
    foreach {whole slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc failing_ends {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format end \
        -slack_max 0 -group_path_count 100000 -endpoint_path_count 1}
    return [regexp -all {\(VIOLATED\)} $text]
}

# SLACK
puts "mode $mode"
foreach corner {slow fast} {
    puts [format "setup %s %s %s ps, %d ends failing" $mode $corner [worst_slack max $corner] [failing_ends max $corner]]
    puts [format "hold %s %s %s ps, %d ends failing" $mode $corner [worst_slack min $corner] [failing_ends min $corner]]
}
with_output_to_variable setup_tns {report_tns -max -digits 1}
with_output_to_variable hold_tns {report_tns -min -digits 1}
puts "tns $mode setup [lindex $setup_tns end] ps, hold [lindex $hold_tns end] ps"

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {$mode ne "func"} {
    exit
}

# CLOCKS
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# CELLS BY CLASS
# Cells that the flow added are named by the step that made them; the rest keep
# their names from synthesis.
set block [ord::get_db_block]
set classes [dict create]
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } elseif {[string match TAPCELL* $master]} {
        set class tap
    } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
        set class fill
    } elseif {![regexp {[.$\\]|^_} $name] && [regexp {^([a-z]+(_[a-z]+)*)_?[0-9]} $name -> prefix]} {
        set class $prefix
    } else {
        set class netlist
    }
    dict incr classes $class
    if {$class ni {macro tap fill} && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr vt_counts $vt
    }
}
dict for {class count} [lsort -stride 2 -index 0 $classes] {
    puts "cells $class $count"
}
set logic [tcl::mathop::+ {*}[dict values $vt_counts]]
foreach vt {L R SL} {
    puts [format "vt_%s %d %.1f%%" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / max(1, $logic)}]]
}

# UTILIZATION
with_output_to_variable area {report_design_area}
if {[regexp {([0-9.]+)% utilization} $area -> share]} {
    puts "utilization $share%"
}
