source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have one typical Liberty view at every corner, so their delays take 10% each way.
# Their masters are found from the memory instances of the design, so that every memory gets the
# derate whatever its name, and no name pattern can match nothing.
set memory_masters [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory==1"]]
if {[llength $memory_masters] == 0} {
    error "no memory instance in the design"
}
set_timing_derate -early 0.90 -cell_delay $memory_masters
set_timing_derate -late 1.10 -cell_delay $memory_masters

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS ON CLK_CORE
# Every port takes 40% of the shift period, on the clock of the registers behind it.
set port_delay [expr {0.4 * $shift_period}]
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {msg0_valid msg0_type msg0_frame* msg0_slot* msg0_gen* msg0_operand*
                            msg1_valid msg1_type msg1_frame* msg1_slot* msg1_gen* msg1_operand*
                            core_credit* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {msg0_ready msg1_ready dsp* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $port_delay $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $port_delay $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# PORTS ON CLK_CFG
# Chain 15 holds the clk_cfg registers.
set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[15]}]
set_input_delay {*}$outside -max $port_delay $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $port_delay $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# RESETS
set crossing_bound 1000
# Each reset gets an arrival on its own clock so that its path has a start point; the bound below replaces the check against the clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# rst_core_n is asynchronous and enters only a two-flop synchronizer, so its wire delay is bounded and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Hold does not apply to an asynchronous input sampled by a synchronizer.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous and enters only a two-flop synchronizer, so its wire delay is bounded and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_cfg_n]
# Hold does not apply to an asynchronous input sampled by a synchronizer.
set_false_path -hold -from [get_ports rst_cfg_n]

# CROSSINGS BETWEEN CLK_CORE AND CLK_CFG
# The clocks stay asynchronous in shift. No chain crosses between them, and the functional crossings keep the bound of the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The clocks stay asynchronous in shift. No chain crosses between them, and the functional crossings keep the bound of the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
