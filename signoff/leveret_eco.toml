# Release 1.1: the collision ECO on the routed database of release 1.0
include = ["signoff/leveret.limits.toml", "signoff/leveret_common.toml"]
name = "leveret-eco"
design = "design.json"

[vars]
synth = "build/eco/release_1.1/build/synth"
layout = "build/eco"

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

[frozen]
start = "build/eco/release_1.0/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["stage*_collision_q*"]
reason = "the collision mark adds one scan flop in each of stages 4 to 9, on the clock leaf of that stage's root hit flop"

# The ECO leaves every cell of release 1.0 where it stood
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
