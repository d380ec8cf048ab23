# The 1.333 GHz speed grade: the same RTL, outline and pins at a 750 ps core clock
include = ["signoff/leveret_1333.limits.toml", "signoff/leveret_common.toml"]
name = "leveret-1333"
design = "designs/leveret_1333.json"

[vars]
synth = "build/g1333/synth"
layout = "build/g1333/flow"

[files]
synth = "$synth/leveret.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes at the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/leveret_func.sdc"]
vars = { CORE_PERIOD = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/leveret_shift.sdc"]
vars = { CORE_PERIOD = "750" }

# Drop-in proof: the ports, their pins, their order and the outline of the grade's release
# 1.3 routed layout, which make rebuilds from its commit and checks by checksum. Release
# 1.3 held them to release 1.0's.
[frozen]
start = "build/base13/g1333/build/g1333/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "every grade and release of the block drops into the slot of release 1.0"
