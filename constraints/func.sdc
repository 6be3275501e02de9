# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode is held low in functional operation, which removes the reset bypass and the test clock paths.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    # The layout leaves scan_en free so that shift paths get hold repair too. Its own switching is timed in the shift mode, so it is cut here.
    set_false_path -from [get_ports scan_en]
} else {
    # scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# port loads
# An abutted output drives only the neighbour's port buffer, which sits at the pin and reads under
# 1 fF in the models, so the specification's 3 fF floor is the load. The pair check holds each such
# load at or above the largest capacitance of the pin it drives at every corner.
set_load 3 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol ring_out_data* ring_out_valid}]
set_load 10 [get_ports {row_tready row_credit row_restart scan_out*}]

source constraints/common.sdc

# clock crossings
# Every path from ring_clk into the core ends in a synchronizer's first stage or in data held still
# while a synchronized request qualifies it, so it is bounded by the core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk and clk are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Every path from the core into ring_clk ends in a synchronizer's first stage, so it is bounded by the core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk and ring_clk are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# reset pins
# rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer, so it is bounded by the core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so a hold check from it means nothing.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer, so it is bounded by the core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock at the pin, so a hold check from it means nothing.
set_false_path -hold -from [get_ports ring_rst_n]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# chain pixel ports
set chain_inputs [get_ports {chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol}]
set chain_external 330
if {[info exists ::env(CHAIN_PORT_BUDGET)]} {
    # Layout holds each chain path inside the block to the plan's budget, so that an abutted pair keeps
    # its margin; sign-off times the 330 ps of the specification.
    set chain_external [expr {941 - 28 - $::env(CHAIN_PORT_BUDGET)}]
}
set_input_delay {*}$core_clock -max $chain_external $chain_inputs
set_input_delay {*}$core_clock -min 0 $chain_inputs
set_output_delay {*}$core_clock -max $chain_external $chain_outputs
set_output_delay {*}$core_clock -min 0 $chain_outputs

# row stream, credit and frame strobe
set row_inputs [get_ports {row_tdata* row_tvalid row_tlast row_tuser frame_start}]
set row_outputs [get_ports {row_tready row_credit row_restart}]
set_input_delay {*}$core_clock -max 520 $row_inputs
set_input_delay {*}$core_clock -min 0 $row_inputs
set_output_delay {*}$core_clock -max 520 $row_outputs
set_output_delay {*}$core_clock -min 0 $row_outputs

# ring ports
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_clock -max 1750 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1750 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports, chain 7 on the ring clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 520 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 520 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 520 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 520 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max 520 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 520 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
