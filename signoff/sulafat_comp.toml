include = "signoff/sulafat_comp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sulafat_comp.v"
def = "build/flow/finish.def"
gds = "build/flow/sulafat_comp.gds"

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
reason = "the scan chains are stitched by location after the first global placement"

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

# release 1.1's target of 17.5 mW of standard cells, with the SRAMs' 29.94 mW of Liberty power in run 09
# and the specification's 54 mW for the SRAMs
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

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/cut_scan_enable.py --netlist build/flow/finish.v --chains build/flow/scan_chains_cts.json --chain 5"
command = "make scan_shift SIM_THREADS=4"
says = "finish: scan shift FAIL"
needs = ["build/flow/scan_stitch.v", "build/flow/place.v", "build/flow/finish.v", "build/flow/finish.odb"]

[[fault]]
name = "fifo_count_reset"
patch = "tests/faults/fifo_count_reset.patch"
command = "make reset_x SIM_THREADS=4"
says = "reset both: FAIL"
needs = ["build/flow/scan_stitch.v", "build/flow/place.v", "build/flow/finish.v"]

[[fault]]
name = "port_register_clock_late"
build = "make -f tests/faults/faults.mk port_clock_delay"
command = "make check_routed -o build/flow/finish.odb THREADS=4"
says = "FAIL  chain port registers within 10 ps of the mean arrival"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/flow/scan_swap.def"]

[[fault]]
name = "clock_insertion_late"
build = "make -f tests/faults/faults.mk insertion_delay"
command = "make check_routed -o build/flow/finish.odb THREADS=4"
says = "FAIL  clk insertion delay"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/flow/scan_swap.def"]

[[fault]]
name = "clock_skew_wide"
build = "make -f tests/faults/faults.mk clock_skew"
command = "make check_routed -o build/flow/finish.odb THREADS=4"
says = "FAIL  clk skew"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/flow/scan_swap.def"]

[[fault]]
name = "chain_input_path_long"
build = "make -f tests/faults/faults.mk chain_input_delay"
command = "make check_routed -o build/flow/finish.odb THREADS=4"
says = "FAIL  chain input paths within 250 ps inside the block"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/flow/scan_swap.def"]

[[fault]]
name = "wire_on_m8"
build = "python3 tests/faults/lift_wire.py --def build/flow/finish.def --layer M7 --to M8"
command = "make check_routed -o build/flow/finish.odb THREADS=4"
says = "FAIL  nothing of the block on M8 or M9"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/flow/scan_swap.def"]

[[fault]]
name = "west_pin_on_east_edge"
build = "python3 tests/faults/move_pin.py --def build/flow/scan_stitch.def --pin 'chain_in_data[5]'"
command = "make check_floorplan -o build/flow/scan_stitch.odb"
says = "FAIL  chain_in and ring_in pins lie on the west edge"
needs = ["build/flow/scan_stitch.def", "build/flow/scan_swap.def"]

[[fault]]
name = "model_setup_arc_late"
build = "make build/views/sulafat_comp_SS.lib build/views/sulafat_comp_TT.lib build/views/sulafat_comp_FF.lib && python3 tests/faults/shift_arc.py --lib build/views/sulafat_comp_TT.lib --pin 'chain_in_data[12]' --timing-type setup_rising --ps 20 && rm -f build/views/check/ports_*.txt"
command = "make check_views"
says = "FAIL model ports TT"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/views/parasitics/*.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef"]
release = true

[[fault]]
name = "model_insertion_late"
build = "make build/views/sulafat_comp_SS.lib build/views/sulafat_comp_TT.lib build/views/sulafat_comp_FF.lib && python3 tests/faults/shift_insertion.py --lib build/views/sulafat_comp_FF.lib --clock clk --timing-type max_clock_tree_path --ps 20 && rm -f build/views/check/ports_*.txt"
command = "make check_views"
says = "FAIL model insertion FF"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/views/parasitics/*.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef"]
release = true

[[fault]]
name = "model_hold_optimistic"
build = "make build/views/sulafat_comp_SS.lib build/views/sulafat_comp_TT.lib build/views/sulafat_comp_FF.lib && python3 tests/faults/shift_arc.py --lib build/views/sulafat_comp_FF.lib --timing-type hold_rising --ps -20 --pin 'chain_in_data[0]' 'chain_in_data[1]' 'chain_in_data[2]' 'chain_in_data[3]' 'chain_in_data[4]' 'chain_in_data[5]' 'chain_in_data[6]' 'chain_in_data[7]' 'chain_in_data[8]' 'chain_in_data[9]' 'chain_in_data[10]' 'chain_in_data[11]' 'chain_in_data[12]' 'chain_in_data[13]' 'chain_in_data[14]' 'chain_in_data[15]' 'chain_in_data[16]' 'chain_in_data[17]' 'chain_in_data[18]' 'chain_in_data[19]' 'chain_in_data[20]' 'chain_in_data[21]' 'chain_in_data[22]' 'chain_in_data[23]' 'chain_in_data[24]' 'chain_in_data[25]' 'chain_in_data[26]' 'chain_in_data[27]' 'chain_in_data[28]' 'chain_in_data[29]' 'chain_in_data[30]' 'chain_in_data[31]' chain_in_valid chain_in_sof chain_in_eol"
command = "make check_pair"
says = "FAIL pair models at most 10.0 ps more optimistic than flat"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/views/parasitics/*.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef"]
release = true

[[fault]]
name = "chain_output_off_clock_tree"
build = "make build/views/sulafat_comp_SS.lib build/views/sulafat_comp_FF.lib && python3 tests/faults/clock_from_pin.py --netlist build/views/sulafat_comp.v --register 'u_blend.chain_out_eol$_DFF_P_'"
command = "make check_pair"
says = "FAIL pair flat hold FF"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/views/parasitics/*.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef"]
release = true

[[fault]]
name = "neighbour_pin_heavy"
build = "make build/views/sulafat_comp_SS.lib build/views/sulafat_comp_TT.lib build/views/sulafat_comp_FF.lib && python3 tests/faults/raise_pin_capacitance.py --lib build/views/sulafat_comp_TT.lib --pin 'chain_in_data[9]' --ff 4.5"
command = "make check_neighbour_load"
says = "FAIL neighbour load"
needs = ["build/flow/finish.odb", "build/flow/finish.def", "build/flow/finish.spef", "build/views/parasitics/*.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef"]
release = true

[[fault]]
name = "handoff_output_delay_late"
build = "python3 tests/faults/shift_output_delay.py --sdc build/views/sulafat_comp_func_FF.sdc --ps 10"
command = "make check_handoff_sdc"
says = "FAIL hand-off sdc func FF"
needs = ["build/flow/finish.odb", "build/flow/finish.spef", "build/views/sulafat_comp.v", "build/views/sulafat_comp_*.lib", "build/views/sulafat_comp_*.spef", "build/views/sulafat_comp_*.sdc", "build/views/sdc/*"]
release = true

[[fault]]
name = "hold_buffers_over_target"
build = "python3 tests/faults/add_hold_buffers.py --def build/flow/finish.def --count 4400"
command = "python3 scripts/hold_buffers.py --flow build/flow finish"
says = "FAIL hold buffers in finish"
needs = ["build/flow/finish.def"]

# The power table kept by make power_table pairs with the report of the record run only under the
# release bars, since a plain run writes its report after the faults. In run 12's first release run
# the copy of the project made for a fault had no table under build/signoff, though needs named it,
# so the fault now reads the kept one.
[[fault]]
name = "standard_cell_power_over_target"
build = "python3 tests/faults/raise_instance_power.py --table build/power/sulafat_comp/power/instances.tsv --instance clkbuf_0_clk --mw 0.2"
command = "make power_parts"
says = "FAIL standard-cell power"
needs = ["build/power/sulafat_comp/power/instances.tsv", "build/power/sulafat_comp/report.json", "build/flow/finish.def"]
release = true

