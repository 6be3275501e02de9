# sulafat_comp constraints of the func mode at TT for chip integration
# written by views/handoff_sdc.tcl (make views, copied to handoff/ by make release_views)
# from constraints/func.sdc and the clock arrivals of the layout database finish.odb at TT
# The port delays count from the clock edge at the clock port and assume propagated clocks, and
# they serve timing at TT only. Each -max delay holds the late arrival, and each -min delay
# the early arrival, at TT of the register nearest the clock's mean arrival:
#   clk late 231.500 ps, early 197.378 ps (u_line_buffer.gen_capture[5].capture[185]$_DFF_P_/CLK)
#   ring_clk late 177.553 ps, early 152.978 ps (u_ring_interface.mesh_word[83]$_DFFE_PP_/CLK)

# clocks
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [get_clocks ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode is held low in functional operation, which removes the reset bypass and the test clock paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port loads
# An abutted output drives only the neighbour's port buffer, which sits at the pin and reads under
# 1 fF in the models, so the specification's 3 fF floor is the load. The pair check holds each such
# load at or above the largest capacitance of the pin it drives at every corner.
set_load 3 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol ring_out_data* ring_out_valid}]
set_load 10 [get_ports {row_tready row_credit row_restart scan_out*}]

# port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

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

# chain pixel ports
set_input_delay -clock clk -max 561.500 [get_ports {chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready}]
set_input_delay -clock clk -min 197.378 [get_ports {chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready}]
set_output_delay -clock clk -max 98.500 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol}]
set_output_delay -clock clk -min -197.378 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol}]

# row stream, credit and frame strobe
set_input_delay -clock clk -max 751.500 [get_ports {row_tdata* row_tvalid row_tlast row_tuser frame_start}]
set_input_delay -clock clk -min 197.378 [get_ports {row_tdata* row_tvalid row_tlast row_tuser frame_start}]
set_output_delay -clock clk -max 288.500 [get_ports {row_tready row_credit row_restart}]
set_output_delay -clock clk -min -197.378 [get_ports {row_tready row_credit row_restart}]

# ring ports
set_input_delay -clock ring_clk -max 1927.553 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -clock ring_clk -min 152.978 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -clock ring_clk -max 1572.447 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay -clock ring_clk -min -152.978 [get_ports {ring_out_data* ring_out_valid}]

# scan ports, chain 7 on the ring clock
set_input_delay -clock clk -max 751.500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 197.378 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max 288.500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min -197.378 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk -max 697.553 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 152.978 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 342.447 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min -152.978 [get_ports {scan_out[7]}]
set_input_delay -clock clk -max 751.500 [get_ports scan_en]
set_input_delay -clock clk -min 197.378 [get_ports scan_en]
set_input_delay -clock ring_clk -add_delay -max 697.553 [get_ports scan_en]
set_input_delay -clock ring_clk -add_delay -min 152.978 [get_ports scan_en]
