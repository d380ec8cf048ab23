# Release 1.4 at 1.333 GHz: the discard default made on release 1.3's routed database in
# metal and vias alone
include = ["signoff/leveret_1333.limits.toml", "signoff/leveret_common.toml"]
name = "leveret-1333-metal"
design = "designs/leveret_1333.json"

[vars]
synth = "build/base13/patched/build/g1333/synth"
layout = "build/metal/g1333"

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

# Every cell of release 1.3 stands where it stood, and the change leaves the layers above
# M5 as they were, so it needs the masks of M1 to M5 and V1 to V4 alone
[frozen]
start = "build/base13/g1333/build/g1333/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.4 is made in metal and vias alone with spare cells of release 1.3's base, whose other masks stand"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
