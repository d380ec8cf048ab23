include = "signoff/leveret.limits.toml"
design = "design.json"

[files]
synth = "build/synth/leveret.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leveret_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leveret_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
