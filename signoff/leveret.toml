include = ["signoff/leveret.limits.toml", "signoff/leveret_common.toml"]
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/flow"

[files]
synth = "$synth/leveret.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
