# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {chain_in_ready chain_out_data* chain_out_valid chain_out_sof chain_out_eol ring_out_data* ring_out_valid}]
set_load 10 [get_ports {row_tready row_credit scan_out*}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# reset pins
# rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer, so it is bounded by the core period with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so a hold check from it means nothing.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer, so it is bounded by the core period with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock at the pin, so a hold check from it means nothing.
set_false_path -hold -from [get_ports ring_rst_n]
