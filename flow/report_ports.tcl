suppress_message STA 1212
foreach library $::env(PORT_LIBS) {
    read_liberty $library
}
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(PORT_CORNER)

# WORST PATH OF EACH PORT GROUP
proc report_group {direction name ports} {
    foreach delay {max min} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        set path [lindex $paths 0]
        if {$path eq ""} {
            puts [format "port %s %s %s %s untimed" $::corner $direction $name $delay]
            continue
        }
        puts [format "port %s %s %s %s %.1f ps %s -> %s" $::corner $direction $name $delay \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

report_group in messages [get_ports {msg0_valid msg0_type msg0_frame* msg0_slot* msg0_gen* msg0_operand*
                                     msg1_valid msg1_type msg1_frame* msg1_slot* msg1_gen* msg1_operand*}]
report_group in credits [get_ports core_credit*]
report_group in register_port [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
report_group in scan [get_ports {scan_en scan_in*}]
report_group in resets [get_ports {rst_core_n rst_cfg_n}]
report_group out ready [get_ports {msg0_ready msg1_ready}]
report_group out dispatch [get_ports dsp*]
report_group out register_port [get_ports {cfg_ack cfg_rdata*}]
report_group out scan [get_ports scan_out*]
