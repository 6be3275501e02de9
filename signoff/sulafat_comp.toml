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

[[allow]]
what = "unread_input"
names = ["row_tlast"]
reason = "the block counts 256 beats to a row, and the stream's last marker, expected on beat 255, is not read"

[[retimed]]
registers = ["u_blend.partial_carry*", "u_blend.product*"]
reason = "synthesis moves bits between the blend's partial carry and product registers, and the equivalence checker proves the stitched netlist equal to the RTL with registers free"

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
reason = "the mesh word register is held while a write is in flight, and the mesh SRAMs take it only in the cycle that the synchronized write request starts"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
