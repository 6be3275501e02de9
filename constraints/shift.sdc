# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# test_mode is held high for the whole test, which opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port loads
set_load 10 [all_outputs]

source constraints/common.sdc

# clock crossings
# In a capture cycle the tester pulses one domain's clock at a time, so no path between the domains
# launches and captures in the same cycle. The exceptions start at the registers, so that scan_en,
# which is timed against the core clock, keeps its budget and hold check into the ring domain.
# A path from a ring_clk register into the core ends in a synchronizer's first stage or in data held still
# while a synchronized request qualifies it, so it is bounded by the core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# ring_clk and clk registers are clocked apart, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]
# A path from a core register into ring_clk ends in a synchronizer's first stage, so it is bounded by the core period.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# clk and ring_clk registers are clocked apart, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core domain ports
# In shift mode each reset pin drives its domain's resets straight, as a test input of that clock.
set core_inputs [get_ports {rst_n chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready row_tdata* row_tvalid row_tlast row_tuser frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol row_tready row_credit row_restart scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring domain ports
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[7]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan enable
# scan_en switches between the shift and capture cycles of a test, so it is timed as an input, and its
# buffer tree to every scan flop is checked with it. Both clocks shift together, and scan_en counts
# from the core clock, whose tree is the later one.
set_input_delay {*}$core_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
