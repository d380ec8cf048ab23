include = ["signoff/leveret.limits.toml", "signoff/leveret_common.toml"]
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/flow"

[files]
synth = "$synth/leveret.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes at the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/leveret_func.sdc"]
vars = { CORE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/leveret_shift.sdc"]
vars = { CORE_PERIOD = "889" }

# Drop-in proof: the ports, their pins, their order and the outline of the grade's release
# 1.3 routed layout, which make rebuilds from its commit and checks by checksum. Release
# 1.3 held them to release 1.0's.
[frozen]
start = "build/base13/g1125/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "every grade and release of the block drops into the slot of release 1.0"
