include = "signoff/sulafat_comp.limits.toml"
name = "sulafat_comp_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sulafat_comp.v"
def = "build/eco/flow/finish.def"
gds = "build/eco/flow/sulafat_comp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and the ECO's registers join them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_crossing.ring_commit_active", "u_register_crossing.ring_mesh_active", "u_register_crossing.ring_clear_active",
        "u_register_crossing.core_commit_done", "u_register_crossing.core_mesh_done", "u_register_crossing.core_clear_done",
        "u_register_crossing.core_status", "u_register_crossing.core_reset_seen"]
reason = "handshake levels, the ring's answer to the core reset level and sticky status bits, each through its own two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["u_register_crossing.core_reset_level"]
reason = "the core reset, registered on clk, reaches the ring only through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing.ring_clear_mask"]
to = ["u_register_crossing.core_status"]
reason = "the clear mask is held while the clear request is in flight and is read only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring_interface.shadow_enable", "u_ring_interface.shadow_guard", "u_ring_interface.shadow_first_row",
        "u_ring_interface.shadow_last_row", "u_ring_interface.shadow_lines", "u_ring_interface.shadow_pose"]
to = ["u_context.config_enable", "u_context.config_guard", "u_context.config_first_row", "u_context.config_last_row",
      "u_context.config_lines", "u_context.config_pose"]
reason = "the shadow registers are held from the commit to its acknowledge, and the core copies them only through a clock gate that the synchronized commit request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_interface.mesh_word", "u_ring_interface.mesh_address"]
to = ["u_mesh_store.u_mesh_even.u_macro", "u_mesh_store.u_mesh_odd.u_macro"]
reason = "the mesh word and address registers hold from the ring request until the core's done level has returned through its synchronizer, and the core writes them into a mesh SRAM in the first cycle without a span-setup read after the synchronized request, while they hold"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# release 1.1's power goal: 17.5 mW of standard cells, with 29.94 mW of SRAM Liberty power and the
# specification's 54 mW for the SRAMs
[[goal]]
figure = "power_mw"
max = 101.44

# release targets that the sign-off measures: setup at SS in the functional mode and the routed
# standard cells (taps, fill and decaps aside)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "placed_cells"
max = 50000

# release 1.1's clock targets as the sign-off measures them: the latest clock arrival at SS, within the
# nominal insertion target of 315 ps, and the skew over the registers
[[goal]]
figure = "clock_latency_ns"
max = 0.315

[[goal]]
figure = "clock_skew_ns"
max = 0.025

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[frozen]
start = "build/flow/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2.1 is a functional ECO on the routed block of release 1.1"


# the project's own checks on the ECO'd block, each seen to fail on a bad copy
[[fault]]
name = "eco_scan_enable_tied_low"
build = "python3 tests/faults/cut_scan_enable.py --netlist build/eco/flow/finish.v --chains build/eco/flow/scan_chains_cts.json --chain 5"
command = "make eco_scan_shift SIM_THREADS=4"
says = "finish: scan shift FAIL"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/flow/scan_chains_cts.json"]

[[fault]]
name = "eco_fifo_count_reset"
patch = "tests/faults/fifo_count_reset.patch"
command = "make eco_reset_x SIM_THREADS=4"
says = "reset both: FAIL"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def"]

[[fault]]
name = "eco_port_register_clock_late"
build = "make -f tests/faults/faults.mk port_clock_delay FLOW_DIR=build/eco/flow"
command = "make eco_check_routed THREADS=4"
says = "FAIL  chain port registers within 10 ps of the mean arrival"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/flow/scan_chains_cts.json"]

[[fault]]
name = "eco_clock_skew_wide"
build = "make -f tests/faults/faults.mk clock_skew FLOW_DIR=build/eco/flow"
command = "make eco_check_routed THREADS=4"
says = "FAIL  clk skew"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/flow/scan_chains_cts.json"]

[[fault]]
name = "eco_hold_buffers_over_target"
build = "python3 tests/faults/add_hold_buffers.py --def build/eco/flow/finish.def --count 4400"
command = "python3 scripts/hold_buffers.py --flow build/eco/flow finish"
says = "FAIL hold buffers in finish"
needs = ["build/eco/flow/finish.def"]

# The power table kept by make power_table pairs with the report of the record run only under the
# release bars, since a plain run writes its report after the faults. In run 12's first release run
# the copy of the project made for a fault had no table under build/signoff, though needs named it,
# so the fault now reads the kept one.
[[fault]]
name = "eco_standard_cell_power_over_target"
build = "python3 tests/faults/raise_instance_power.py --table build/power/sulafat_comp_eco/power/instances.tsv --instance clkbuf_0_clk --mw 0.2"
command = "make eco_power_parts"
says = "FAIL standard-cell power"
needs = ["build/power/sulafat_comp_eco/power/instances.tsv", "build/power/sulafat_comp_eco/report.json", "build/eco/flow/finish.def"]
release = true

[[fault]]
name = "eco_model_setup_arc_late"
build = "make eco_views && python3 tests/faults/shift_arc.py --lib build/eco/views/sulafat_comp_TT.lib --pin 'chain_in_data[12]' --timing-type setup_rising --ps 20 && rm -f build/eco/views/check/ports_*.txt"
command = "make eco_check_views"
says = "FAIL model ports TT"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/views/parasitics/*.spef", "build/eco/views/sulafat_comp.v", "build/eco/views/sulafat_comp_*.lib", "build/eco/views/sulafat_comp_*.spef", "build/eco/flow/scan_chains_cts.json"]
release = true

[[fault]]
name = "eco_model_hold_optimistic"
build = "make eco_views && python3 tests/faults/shift_arc.py --lib build/eco/views/sulafat_comp_FF.lib --timing-type hold_rising --ps -20 --pin 'chain_in_data[0]' 'chain_in_data[1]' 'chain_in_data[2]' 'chain_in_data[3]' 'chain_in_data[4]' 'chain_in_data[5]' 'chain_in_data[6]' 'chain_in_data[7]' 'chain_in_data[8]' 'chain_in_data[9]' 'chain_in_data[10]' 'chain_in_data[11]' 'chain_in_data[12]' 'chain_in_data[13]' 'chain_in_data[14]' 'chain_in_data[15]' 'chain_in_data[16]' 'chain_in_data[17]' 'chain_in_data[18]' 'chain_in_data[19]' 'chain_in_data[20]' 'chain_in_data[21]' 'chain_in_data[22]' 'chain_in_data[23]' 'chain_in_data[24]' 'chain_in_data[25]' 'chain_in_data[26]' 'chain_in_data[27]' 'chain_in_data[28]' 'chain_in_data[29]' 'chain_in_data[30]' 'chain_in_data[31]' chain_in_valid chain_in_sof chain_in_eol"
command = "make eco_check_pair"
says = "FAIL pair models at most 10.0 ps more optimistic than flat"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/views/parasitics/*.spef", "build/eco/views/sulafat_comp.v", "build/eco/views/sulafat_comp_*.lib", "build/eco/views/sulafat_comp_*.spef", "build/eco/flow/scan_chains_cts.json"]
release = true

[[fault]]
name = "eco_handoff_output_delay_late"
build = "python3 tests/faults/shift_output_delay.py --sdc build/eco/views/sulafat_comp_func_FF.sdc --ps 10"
command = "make eco_check_handoff_sdc"
says = "FAIL hand-off sdc func FF"
needs = ["build/eco/flow/finish.odb", "build/eco/flow/finish.def", "build/eco/flow/finish.spef", "build/eco/flow/finish.v", "build/eco/flow/scan_swap.def", "build/eco/views/sulafat_comp.v", "build/eco/views/sulafat_comp_*.lib", "build/eco/views/sulafat_comp_*.spef", "build/eco/views/sulafat_comp_*.sdc", "build/eco/views/sdc/*", "build/eco/flow/scan_chains_cts.json"]
release = true

[[rebuilt]]
committed = "handoff/sulafat_comp.lef"
built = "build/eco/views/sulafat_comp.lef"

[[rebuilt]]
committed = "handoff/sulafat_comp_*.lib"
built = "build/eco/views/sulafat_comp_*.lib"

[[rebuilt]]
committed = "handoff/sulafat_comp_scan.txt"
built = "build/eco/views/sulafat_comp_scan.txt"

[[rebuilt]]
committed = "handoff/sulafat_comp_*.sdc"
built = "build/eco/views/sulafat_comp_*.sdc"
