# Large-table derivative at 1.125 GHz: 256 buckets behind a 256-entry root table, in 24
# fakeram_256x64, with release 1.4's ports, pin order, latency and port budgets
include = ["signoff/leveret_large.limits.toml", "signoff/leveret_common.toml"]
name = "leveret-large"
design = "designs/leveret_large.json"

[vars]
synth = "build/large/synth"
layout = "build/large/flow"

[files]
synth = "$synth/leveret.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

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
# grade, whose routed DEF make rebuilds and checks by checksum. The pins move with the
# larger outline.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes the same ports, edges and pin order as release 1.4, in a larger slot"

