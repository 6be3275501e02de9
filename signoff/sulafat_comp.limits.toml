# Sulafat-COMP block limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 0.5                   # the block's share of 2% per rail; the chip grid on M8 and M9 takes 1.5%

[timing]
max_delay_ns = 0.941                # crossings and asynchronous inputs, bounded by the core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
load_ff = 3.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]
load_ff = 3.0

[[timing.port]]
name = ["row_*", "frame_start"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.95

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 215.040 x 301.056 um (h = 1.4 w), the nearest to 52% starting utilization
min = 64739.0
max = 64739.2
