proc fail {reason} {
    puts "FAIL power_groups: $reason"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# INPUTS
set signoff_out $::env(CHECK_SIGNOFF_OUT)
set instance_table $signoff_out/power/instances.tsv
set activity_file $signoff_out/activity/activity.tcl
set signoff_report $signoff_out/report.json
foreach input [list $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_SYNTH_NETLIST) $::env(CHECK_POWER_LIMITS) \
                   $instance_table $activity_file $signoff_report] {
    if {![file isfile $input]} {
        fail "cannot run: no file $input"
    }
}

# SIGN-OFF FIGURES
package require json
if {[catch {
    set file [open $signoff_report]
    set report [json::json2dict [read $file]]
    close $file
} detail]} {
    fail "cannot run: $signoff_report is not readable: $detail"
}
foreach figure {power_mw macro_power_mw} {
    if {![dict exists $report figures $figure]} {
        fail "cannot run: no figure $figure in $signoff_report"
    }
    set signoff_figure($figure) [dict get $report figures $figure]
}

# Sign-off keeps the DEF that it read in layout/, and that copy is compared. The sums
# in report.json are taken when the run ends, after the DEF may have been rebuilt.
set judged_def $signoff_out/layout/final.def
if {![file isfile $judged_def]} {
    fail "cannot run: no file $judged_def"
}
if {[catch {exec cmp -s $::env(CHECK_DEF) $judged_def}]} {
    fail "cannot run: the sign-off run in $signoff_out judged another layout than $::env(CHECK_DEF)"
}

# MEMORY ESTIMATES OF SIGN-OFF
set macro_estimate_mw [dict create]
set file [open $::env(CHECK_POWER_LIMITS)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line -> macro milliwatts]} {
        dict set macro_estimate_mw $macro $milliwatts
    }
}
close $file

# DESIGN AT THE SLOW CORNER
if {[catch {
    suppress_message STA 1212
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    read_sdc $::env(CHECK_SDC)
} detail]} {
    fail "cannot run: $detail"
}
set block [ord::get_db_block]

# SYNTHESIZED INSTANCES
set synthesized [dict create]
set file [open $::env(CHECK_SYNTH_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name] && $cell ne "module"} {
        dict set synthesized [string trimleft $name \\] $cell
    }
}
close $file
if {[dict size $synthesized] == 0} {
    fail "cannot run: no instances in $::env(CHECK_SYNTH_NETLIST)"
}

# CLOCK NETS
# Nets marked as clock in the DEF, and every net reached from a clock source through
# buffers, inverters and clock gates.
set clock_cells {BUF* INV* CKINV* HB* ICG*}
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] $net
    }
}
set marked_nets [dict size $clock_nets]

set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "cannot run: no net at the source [get_full_name $source] of [get_name $clock]"
        }
        lappend queue [$bterm getNet]
    }
}
set walked [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $walked [$net getName]]} {
        continue
    }
    dict set walked [$net getName] 1
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![matches [[$inst getMaster] getName] $clock_cells]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts [format "note: %d clock nets, %d marked in the DEF and %d reached from the clock ports" \
    [dict size $clock_nets] $marked_nets [dict size $walked]]

set clock_drivers [dict create]
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}

# GROUPS
# A tie cell whose loads are all spare cells counts as a spare cell itself.
proc ties_only_spares {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {![string match spare_* [plain [[$load getInst] getName]]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# The memory masters are those whose Liberty view has a memory group, found by query
# among the views read, so that a new memory is counted without a name list.
set memory_masters [lmap cell [get_lib_cells -quiet -filter "is_memory==1" */*] {get_name $cell}]
if {[llength $memory_masters] == 0} {
    fail "cannot run: no memory master among the Liberty views read"
}
set physical_cells {TAPCELL* FILLER* DECAP*}
set register_cells {SDF* DFF* DHL* DLL* ASYNC_DFF*}
set buffer_cells {BUF* HB*}
set groups {clock registers repair logic spare memories physical}
set labels [dict create \
    clock "clock tree and gates" \
    registers "registers" \
    repair "hold and repair buffers" \
    logic "combinational logic" \
    spare "spare cells" \
    memories "memories" \
    physical "physical"]

set liberty [dict create]
set memory_count [dict create]
set flow_inverters 0
set group_of [dict create]
set master_of [dict create]
set unclassified {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $liberty $cell]} {
        dict set liberty $cell [expr {[llength [get_lib_cells -quiet */$cell]] > 0}]
    }
    if {[string match spare_* $name]} {
        set group spare
    } elseif {[matches $cell $physical_cells]} {
        set group physical
    } elseif {[$master isBlock]} {
        set group [expr {$cell in $memory_masters ? "memories" : ""}]
    } elseif {![dict get $liberty $cell]} {
        set group ""
    } elseif {[string match ICG* $cell] || [string match sram_clock_buffer_* $name]} {
        set group clock
    } elseif {[matches $cell $register_cells]} {
        set group registers
    } elseif {[dict exists $clock_drivers [$inst getName]]} {
        set group clock
    } elseif {[string match TIE* $cell] && [ties_only_spares $inst]} {
        set group spare
    } elseif {[matches $cell $buffer_cells] && ![dict exists $synthesized $name]} {
        set group repair
    } else {
        set group logic
        if {[matches $cell {INV* CKINV*}] && ![dict exists $synthesized $name]} {
            incr flow_inverters
        }
    }
    if {$group eq ""} {
        lappend unclassified "$name ($cell)"
        continue
    }
    dict set group_of $name $group
    dict set master_of $name $cell
    if {$group eq "memories"} {
        dict incr memory_count $cell
    }
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] instances fit no group, such as [lindex $unclassified 0]"
}
puts "note: combinational logic holds $flow_inverters inverters that the flow added off the clock network"

# WORKLOAD POWER AT THE POWER CORNER
set columns {internal_w switching_w leakage_w total_w}
foreach group $groups {
    set count($group) 0
    foreach column $columns {
        set power($group,$column) 0.0
    }
}
foreach column $columns {
    set file_sum($column) 0.0
}

set file [open $instance_table]
gets $file header
if {$header ne [join [list instance cell {*}$columns] \t]} {
    fail "cannot run: unexpected header in $instance_table: $header"
}
set listed [dict create]
set missing {}
set row 1
while {[gets $file line] >= 0} {
    incr row
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "cannot run: line $row of $instance_table has [llength $fields] fields"
    }
    lassign $fields name cell
    set values [lrange $fields 2 end]
    foreach value $values {
        if {![string is double -strict $value]} {
            fail "cannot run: line $row of $instance_table has no number in '$value'"
        }
    }
    if {[dict exists $listed $name]} {
        fail "$name is listed twice in $instance_table"
    }
    dict set listed $name 1
    if {![dict exists $group_of $name]} {
        lappend missing $name
        continue
    }
    if {[dict get $master_of $name] ne $cell} {
        fail "$name is $cell in $instance_table but [dict get $master_of $name] in the layout"
    }
    set group [dict get $group_of $name]
    incr count($group)
    foreach column $columns value $values {
        set power($group,$column) [expr {$power($group,$column) + $value}]
        set file_sum($column) [expr {$file_sum($column) + $value}]
    }
}
close $file

if {[llength $missing]} {
    fail "[llength $missing] instances of $instance_table are not in the layout, such as [lindex $missing 0]"
}
set unlisted {}
foreach name [dict keys $group_of] {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
if {[llength $unlisted]} {
    fail "[llength $unlisted] instances of the layout are not in $instance_table, such as [lindex $unlisted 0]"
}

foreach column $columns {
    set sum 0.0
    foreach group $groups {
        set sum [expr {$sum + $power($group,$column)}]
    }
    if {abs($sum - $file_sum($column)) > 1e-9} {
        fail "the groups give $sum W of $column, the file $file_sum($column) W"
    }
}

# PARASITICS
set spef ""
foreach corner {SS TT FF} {
    if {[file isfile $signoff_out/parasitics/$corner.spef]} {
        set spef $signoff_out/parasitics/$corner.spef
        break
    }
}
if {$spef eq ""} {
    fail "cannot run: no SPEF in $signoff_out/parasitics"
}
if {[catch {read_spef $spef} detail]} {
    fail "cannot run: $spef is not readable: $detail"
}
puts "parasitics: $spef"
if {[file tail $spef] ne "SS.spef"} {
    puts "note: no SS.spef from sign-off, so the slow corner is timed on [file tail $spef]"
}

# ACTIVITY OF THE WORKLOAD
# Sign-off writes each pin's transitions per second and the share of time at one, with
# / in names as dots. Only the entries are read. The loader at the end of the file is
# sign-off's own and is not run.
set activity [dict create]
set file [open $activity_file]
set row 0
set loader_row 0
while {[gets $file line] >= 0} {
    incr row
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]} {
        if {$loader_row == 0} {
            set loader_row $row
            set loader_line $line
        }
        continue
    }
    if {$loader_row} {
        fail "cannot run: line $loader_row of $activity_file is not an activity entry: $loader_line"
    }
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
        fail "cannot run: line $row of $activity_file is not an activity entry: $line"
    }
    dict set activity [subst -nocommands -novariables $quoted] [list $density $duty]
}
close $file
if {[dict size $activity] == 0} {
    fail "cannot run: no activity entries in $activity_file"
}

# set_power_activity takes its density per command time unit.
set_cmd_units -time ns
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set unannotated {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
        continue
    }
    if {![dict exists $activity $name]} {
        lappend unannotated $name
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}

set pins 0
foreach pin [get_pins -hierarchical *] {
    set inst [$pin instance]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
        continue
    }
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} {
        lappend unannotated [get_full_name $pin]
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] pins and ports have no activity in $activity_file, such as [lindex $unannotated 0]"
}
puts "note: activity of all $pins connected pins and the input ports from $activity_file"

# LEAKAGE AT THE SLOW CORNER
# The memories have a typical view only, so their leakage is left out.
foreach group $groups {
    set slow_leakage($group) 0.0
}
foreach inst [sta::network_leaf_instances] {
    set name [plain [[sta::sta_to_db_inst $inst] getName]]
    set group [dict get $group_of $name]
    if {$group in {memories physical}} {
        continue
    }
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    set slow_leakage($group) [expr {$slow_leakage($group) + $leakage}]
}

# VT MIX
set vt_count [dict create R 0 L 0 SL 0]
foreach {name group} $group_of {
    if {$group in {memories physical}} {
        continue
    }
    set cell [dict get $master_of $name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        fail "$name is $cell, of no known Vt"
    }
    dict incr vt_count $vt
}
set standard_cells [tcl::mathop::+ {*}[dict values $vt_count]]

# TABLE
proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

set row_format "%-26s %7s %10s %10s %10s %10s %7s %12s"
puts [format $row_format group cells "internal" "switching" "leakage" "total" "share" "SS leakage"]
puts [format $row_format "" "" mW mW mW mW % mW]
set standard_sum [dict create count 0 slow 0.0]
foreach column $columns {
    dict set standard_sum $column 0.0
}
foreach group $groups {
    set share [format %.1f [expr {100.0 * $power($group,total_w) / $file_sum(total_w)}]]
    if {$group in {memories physical}} {
        set slow -
    } else {
        set slow [format %.4f [expr {$slow_leakage($group) * 1e3}]]
    }
    puts [format $row_format [dict get $labels $group] $count($group) \
        [mw $power($group,internal_w)] [mw $power($group,switching_w)] [mw $power($group,leakage_w)] \
        [mw $power($group,total_w)] $share $slow]
    if {$group ni {memories physical}} {
        dict incr standard_sum count $count($group)
        dict set standard_sum slow [expr {[dict get $standard_sum slow] + $slow_leakage($group)}]
        foreach column $columns {
            dict set standard_sum $column [expr {[dict get $standard_sum $column] + $power($group,$column)}]
        }
    }
}
puts [format $row_format "standard cells, sum" [dict get $standard_sum count] \
    [mw [dict get $standard_sum internal_w]] [mw [dict get $standard_sum switching_w]] \
    [mw [dict get $standard_sum leakage_w]] [mw [dict get $standard_sum total_w]] \
    [format %.1f [expr {100.0 * [dict get $standard_sum total_w] / $file_sum(total_w)}]] \
    [format %.4f [expr {[dict get $standard_sum slow] * 1e3}]]]
puts [format $row_format "all instances" [dict size $group_of] \
    [mw $file_sum(internal_w)] [mw $file_sum(switching_w)] [mw $file_sum(leakage_w)] \
    [mw $file_sum(total_w)] 100.0 ""]
puts ""

# SIGN-OFF TOTAL
# Sign-off adds its own estimate for each memory on top of the memory's Liberty power.
set estimate_mw 0.0
set estimate_terms {}
dict for {macro macros} $memory_count {
    if {[dict exists $macro_estimate_mw $macro]} {
        set each [dict get $macro_estimate_mw $macro]
        set estimate_mw [expr {$estimate_mw + $macros * $each}]
        lappend estimate_terms "$macros x $each mW ($macro)"
    }
}
set memories_mw [expr {$power(memories,total_w) * 1e3 + $estimate_mw}]
set total_mw [expr {$file_sum(total_w) * 1e3 + $estimate_mw}]
puts [format "note: sign-off adds %s, %.3f mW in all, to the memories' Liberty power" \
    [join $estimate_terms " and "] $estimate_mw]
puts [format "note: memories %.3f mW with the estimate (sign-off macro_power_mw %.3f), total %.3f mW (sign-off power_mw %.3f)" \
    $memories_mw $signoff_figure(macro_power_mw) $total_mw $signoff_figure(power_mw)]
if {abs($total_mw - $signoff_figure(power_mw)) > 1e-3 || abs($memories_mw - $signoff_figure(macro_power_mw)) > 1e-3} {
    fail "instances.tsv and the memory estimates do not add up to the figures of $signoff_report"
}

foreach {vt label} {R RVT L LVT SL SLVT} {
    puts [format "%-4s %6d standard cells %5.1f%%" $label [dict get $vt_count $vt] \
        [expr {100.0 * [dict get $vt_count $vt] / $standard_cells}]]
}

puts [format "PASS power_groups: %d instances in %d groups, workload %.3f mW in instances.tsv (%.3f mW with the memory estimate), standard-cell leakage at SS %.4f mW" \
    [dict size $group_of] [llength $groups] [expr {$file_sum(total_w) * 1e3}] $total_mw \
    [expr {[dict get $standard_sum slow] * 1e3}]]
