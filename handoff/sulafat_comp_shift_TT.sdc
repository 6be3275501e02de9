# sulafat_comp constraints of the shift mode at TT for chip integration
# written by views/handoff_sdc.tcl (make views, copied to handoff/ by make release_views)
# from constraints/shift.sdc and the clock arrivals of the layout database finish.odb at TT
# The port delays count from the clock edge at the clock port and assume propagated clocks, and
# they serve timing at TT only. Each -max delay holds the late arrival, and each -min delay
# the early arrival, at TT of the register nearest the clock's mean arrival:
#   clk late 232.161 ps, early 199.715 ps (u_texel_fetch.stage[3][31]$_DFF_P_/CLK)
#   ring_clk late 177.553 ps, early 152.978 ps (u_ring_interface.mesh_word[83]$_DFFE_PP_/CLK)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [get_clocks ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# test_mode is held high for the whole test, which opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port loads
set_load 10 [all_outputs]

# port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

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

# core domain ports
# In shift mode each reset pin drives its domain's resets straight, as a test input of that clock.
set_input_delay -clock clk -max 3232.161 [get_ports {rst_n chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready row_tdata* row_tvalid row_tlast row_tuser frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min 199.715 [get_ports {rst_n chain_in_data* chain_in_valid chain_in_sof chain_in_eol chain_out_ready row_tdata* row_tvalid row_tlast row_tuser frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max 2767.839 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol row_tready row_credit row_restart scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min -199.715 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol row_tready row_credit row_restart scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ring domain ports
set_input_delay -clock ring_clk -max 3177.553 [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[7]}]
set_input_delay -clock ring_clk -min 152.978 [get_ports {ring_rst_n ring_in_data* ring_in_valid scan_in[7]}]
set_output_delay -clock ring_clk -max 2822.447 [get_ports {ring_out_data* ring_out_valid scan_out[7]}]
set_output_delay -clock ring_clk -min -152.978 [get_ports {ring_out_data* ring_out_valid scan_out[7]}]

# scan enable
# scan_en switches between the shift and capture cycles of a test, so it is timed as an input, and its
# buffer tree to every scan flop is checked with it. Both clocks shift together, and scan_en counts
# from the core clock, whose tree is the later one.
set_input_delay -clock clk -max 3232.161 [get_ports scan_en]
set_input_delay -clock clk -min 199.715 [get_ports scan_en]
