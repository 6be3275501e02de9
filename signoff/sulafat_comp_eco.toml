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
reason = "release 1.2 is a functional ECO on the routed block of release 1.1"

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
