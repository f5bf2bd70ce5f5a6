foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PATHS_SET_RC)
estimate_parasitics -placement

# ENDS UNDER ZERO
# Setup at the slow corner on estimated wires with ideal clocks, derates and
# uncertainty as the constraints give them
proc unit {name} {
    regsub {^(g_bank\\\[\d\\\]\.u_bank\.[^.]+|g_bank\[\d\]\.u_bank\.[^.]+|u_[^.]+)\..*$} $name {\1} unit
    if {$unit eq $name} {
        return "top"
    }
    return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
puts "ends_under_zero [llength $ends]"
set by_unit [dict create]
foreach path $ends {
    dict incr by_unit [unit [get_full_name [get_property $path endpoint]]]
}
dict for {name count} $by_unit {
    puts "unit $name $count"
}

# WORST TWENTY
set rank 0
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 19] {
    incr rank
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "worst %2d %7.1f ps %s <- %s (%s)" $rank [get_property $path slack] $end $start [unit $end]]
}
report_wns -max -digits 1
report_tns -max -digits 1
