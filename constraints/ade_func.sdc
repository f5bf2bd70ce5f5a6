source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 1176
set cfg_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held low in function.
set_case_analysis 0 [get_ports scan_en]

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

# MESSAGE INGRESS, CLK_CORE
set outside [at_mean_arrival clk_core]
set message_inputs [get_ports {msg0_valid msg0_type msg0_frame* msg0_slot* msg0_gen* msg0_operand*
                               msg1_valid msg1_type msg1_frame* msg1_slot* msg1_gen* msg1_operand*}]
set_input_delay {*}$outside -max 470 $message_inputs
set_input_delay {*}$outside -min 0 $message_inputs
set_output_delay {*}$outside -max 470 [get_ports {msg0_ready msg1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {msg0_ready msg1_ready}]

# CREDIT RETURN, CLK_CORE
set_input_delay {*}$outside -max 530 [get_ports core_credit*]
set_input_delay {*}$outside -min 0 [get_ports core_credit*]

# DISPATCH PORTS, CLK_CORE
set_output_delay {*}$outside -max 590 [get_ports dsp*]
set_output_delay {*}$outside -min 0 [get_ports dsp*]

# SCAN, CLK_CORE
# Chains 0 to 14 hold the clk_core registers.
set scan_share 0.4
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# REGISTER PORT, CLK_CFG
set outside [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN, CLK_CFG
# Chain 15 holds the clk_cfg registers.
set_input_delay {*}$outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset gets an arrival on its own clock so that its path has a start point; the bound below replaces the check against the clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# rst_core_n is asynchronous and enters only a two-flop synchronizer, so its wire delay is bounded and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Hold does not apply to an asynchronous input sampled by a synchronizer.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous and enters only a two-flop synchronizer, so its wire delay is bounded and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# Hold does not apply to an asynchronous input sampled by a synchronizer.
set_false_path -hold -from [get_ports rst_cfg_n]

# CROSSINGS BETWEEN CLK_CORE AND CLK_CFG
# The clocks are asynchronous. Requests and acknowledges pass synchronizers and the held data is read after them, so each path is bounded to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The clocks are asynchronous. Acknowledges pass synchronizers and read data is held until the acknowledge, so each path is bounded to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
