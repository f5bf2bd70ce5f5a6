# PORT FIGURES
# Both the flat block and its timing view are timed with the same port constraints:
# every port at 0 ps from its own clock at the clock port, so that the figures hold
# the block's own arcs and no reference pin.
proc port_clock {name} {
    if {[string match cfg* $name] || $name in {scan_in[15] scan_out[15]}} {
        return clk_cfg
    }
    return clk_core
}

# The clocks, resets and scan enable have no data arcs in the views.
proc timed_ports {} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni {clk_core clk_cfg rst_core_n rst_cfg_n scan_en VDD VSS}} {
            lappend ports $port
        }
    }
    return $ports
}

proc constrain_ports {ports} {
    foreach port $ports {
        set clock [port_clock [get_full_name $port]]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

# Outputs give their latest and earliest arrival, inputs the setup and hold they ask
# of the chip, both in ps from the clock edge at the clock port.
proc port_figures {ports} {
    set figures [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        set clock [get_clocks [port_clock $name]]
        if {[get_property $port direction] eq "input"} {
            # A path list lasts only until the next search, so each is read at once.
            set setup [find_timing_paths -from $port -path_delay max -sort_by_slack]
            if {$setup ne ""} {
                dict set figures "$name setup" [expr {[get_property $clock period] - [get_property [lindex $setup 0] slack]}]
            }
            set hold [find_timing_paths -from $port -path_delay min -sort_by_slack]
            if {$hold ne ""} {
                dict set figures "$name hold" [expr {-[get_property [lindex $hold 0] slack]}]
            }
        } else {
            foreach {figure delay} {late max early min} {
                set path [find_timing_paths -to $port -path_delay $delay]
                if {$path ne ""} {
                    dict set figures "$name $figure" [get_property [lindex [get_property $path points] end] arrival]
                }
            }
        }
    }
    return $figures
}
