# Area-reduced derivative of the 1.125 GHz grade: release 1.4's RTL in an outline of its own
include = ["signoff/leveret_compact.limits.toml", "signoff/leveret_common.toml"]
name = "leveret-compact"
design = "design.json"

[vars]
synth = "build/compact/synth"
layout = "build/compact/flow"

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

# The same ports on the same edges in the same order as release 1.4's full build of the
# grade, whose routed DEF make rebuilds and checks by checksum. The pins themselves move
# with the smaller outline.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes the same ports, edges and pin order as release 1.4, in a smaller slot"

