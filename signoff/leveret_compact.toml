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

# Outline: at most 80% of release 1.0's die, and the die that the floorplan chose,
# 223.56 x 113.94 um with a 219.24 x 109.62 um core
[[goal]]
figure = "die_area_um2"
max = 25500.0

[[goal]]
figure = "die_area_um2"
min = 25467.4
max = 25477.4
