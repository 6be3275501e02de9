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

[frozen]
start = "build/flow/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the routed block of release 1.1"
